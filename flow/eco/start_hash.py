#!/usr/bin/env python3
# ==========================================================================
# start_hash.py
# Start database of the ECO against its recorded hash
# ==========================================================================

import argparse
import hashlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--hashes", required=True)
parser.add_argument("--item", required=True)
args = parser.parse_args()

# Recorded hash
# Both builds of the release commit must give it, or the record is no
# reference at all.
recorded = None
with open(args.hashes) as table:
    for line in table:
        fields = line.split()
        if len(fields) == 4 and fields[0] == args.item:
            if fields[1] != fields[2] or fields[3] != "same":
                sys.exit(f"FAIL start hash: {args.item} differs between the builds of {args.hashes}")
            recorded = fields[1]
if recorded is None:
    sys.exit(f"FAIL start hash: {args.hashes} has no row {args.item}")

digest = hashlib.sha256()
with open(args.database, "rb") as database:
    for chunk in iter(lambda: database.read(1 << 20), b""):
        digest.update(chunk)
found = digest.hexdigest()[:len(recorded)]

if found != recorded:
    sys.exit(f"FAIL start hash: {args.database} is {found}, release 1.3 recorded {recorded} ({args.hashes})")
print(f"PASS start hash: {args.database} is {found}, as release 1.3 recorded")
