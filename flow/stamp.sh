#!/bin/sh
# ==========================================================================
# stamp.sh
# Checksum stamp that changes only with its inputs and thread counts
# ==========================================================================

set -e
stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
{ sha256sum "$@"; echo "threads ${STAGE_THREADS:-} ${ROUTE_THREADS:-}"; } > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv -f "$stamp.new" "$stamp"
fi
