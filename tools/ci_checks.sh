#!/usr/bin/env bash
# ==========================================================================
# ci_checks.sh
# Landing checks of both levels, with a pass count
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

# One step, its log and its verdict
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    tail -n 40 "$out/$name.log"
    echo "--- $name: FAIL"
  fi
}

jobs=${CI_JOBS:-8}

# Function, bench and mutants
step slice-function signoff run signoff/channel_slice.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out "$out/signoff-channel_slice"
step top-function   signoff run signoff/aggregator.toml    -j "$jobs" --only lock,design,bench,mutants,coverage --out "$out/signoff-aggregator"

# Proofs of the slice's surviving mutants
step mutant-proofs tests/mutants/prove.sh

# Four-state control outputs after reset
step xprop make xprop-sim

# Slice through global placement
step slice-place make ci-flow

# Floorplan and scan targets, which also place the top
step floorplan make check-floorplan ABSTRACT_STAGE=5_detail_place

# Constraints before routing, on the placed databases
step slice-early signoff run signoff/channel_slice.toml --early build/channel_slice/4_global_place.odb --out "$out/early-channel_slice"
step top-early   signoff run signoff/aggregator.toml    --early build/aggregator/5_detail_place.odb  --out "$out/early-aggregator"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
