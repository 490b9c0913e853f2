#!/usr/bin/env bash
# ==========================================================================
# prove.sh
# Equivalence proofs of the slice's surviving mutants
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${BUILD:-build}/mutants
rm -rf "$work"
mkdir -p "$work"

# Changed copy of a release module, named with _changed and with lines
# replaced. Each line must match exactly once.
# $1 source, $2 copy, then pairs of a line as released and as changed
changed() {
  local source=$1
  local copy=$2
  shift 2
  local module
  module=$(basename "$source" .sv)
  cp "$source" "$work/$copy"
  sed -i "s/^module $module /module ${module}_changed /" "$work/$copy"
  while [ $# -ge 2 ]; do
    if [ "$(grep -cxF -- "$1" "$work/$copy")" != 1 ]; then
      echo "$source no longer holds: $1"
      exit 1
    fi
    OLD="$1" NEW="$2" python3 -c '
import os, sys
text = sys.stdin.read()
sys.stdout.write(text.replace(os.environ["OLD"] + "\n", os.environ["NEW"] + "\n", 1))' < "$work/$copy" > "$work/$copy.next"
    mv "$work/$copy.next" "$work/$copy"
    shift 2
  done
}

# frame_tracker.sv:44, bit 2 inverted at the output of the count's hold
# multiplexer as sign-off draws it, the same at the adder alone, and bit 0
# as a change that must show
branch='    end else if (!since_end[3]) begin'
count='      since_end <= since_end + 4'"'"'d1;'
changed rtl/common/frame_tracker.sv frame_tracker_mutant.sv "$branch" "    end else begin" \
  "$count" "      since_end <= (since_end[3] ? since_end : since_end + 4'd1) ^ 4'b0100;"
changed rtl/common/frame_tracker.sv frame_tracker_sum.sv "$count" "      since_end <= (since_end + 4'd1) ^ 4'b0100;"
changed rtl/common/frame_tracker.sv frame_tracker_bit_0.sv "$count" "      since_end <= (since_end + 4'd1) ^ 4'b0001;"

# status_crossing.sv:46, !ack_core stuck at 1, and !req stuck at 1 as a
# change that must show
load='  assign word_load = rst_n && !req && !ack_core;'
changed rtl/common/status_crossing.sv status_crossing_mutant.sv "$load" "  assign word_load = rst_n && !req && 1'b1;"
changed rtl/common/status_crossing.sv status_crossing_req_term.sv "$load" "  assign word_load = rst_n && 1'b1 && !ack_core;"

cp rtl/common/frame_tracker.sv rtl/common/status_crossing.sv rtl/common/cdc_sync.sv rtl/common/clock_gate.sv \
   tests/scan/sg13g2_slgcp_1.v tests/mutants/*.sv tests/mutants/*.sby "$work"/

# Each task's verdict. A task ends with status 0 when its verdict is the
# expected one (PASS for a mutant, FAIL for a change that must show).
cd "$work"
for config in frame_tracker status_crossing; do
  sby -f "$config.sby" > "$config.log" 2>&1
done
grep -h "DONE" ./*_*/logfile.txt | sed 's/^SBY [0-9:]* //'
expected=$(grep -h "DONE" ./*_*/logfile.txt | grep -c ", rc=0)")
other=$(grep -h "DONE" ./*_*/logfile.txt | grep -vc ", rc=0)")
tasks=$((expected + other))
if [ "$tasks" -ne 8 ]; then
  echo "$tasks of 8 tasks reported"
  other=$((other + 8 - tasks))
fi
echo "$expected passed, $other failed"
[ "$other" -eq 0 ]
