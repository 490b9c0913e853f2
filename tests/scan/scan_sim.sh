#!/usr/bin/env bash
# ==========================================================================
# scan_sim.sh
# Scan flush of one stitched level
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=$(dirname "$BUILD_DIR")
bench=$build/scan_sim/${LEVEL}_tb/scan_shift

# Chain lengths from the stitch reports
# A top chain runs through its own segment and then once through each slice.
chain_length() {
  awk -v chain="$2" '$1 == chain { print $3 }' "$1/reports/scan_chains.txt"
}

plusargs=()
for chain in 0 1 2 3; do
  length=$(chain_length "$build/channel_slice" "$chain")
  if [ "$LEVEL" = aggregator ]; then
    length=$(( $(chain_length "$BUILD_DIR" "$chain") + 4 * length ))
  fi
  plusargs+=("+length$chain=$length")
done

"$bench" "${plusargs[@]}"
