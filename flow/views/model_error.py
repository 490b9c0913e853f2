# ==========================================================================
# model_error.py
# Timing model error against flat timing, by arc
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

# An arc may read better than flat timing by this much at most
TOLERANCE = 0.005

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--runs", nargs="+", required=True, help="CORNER:MODE:FLAT:MODEL, port timing files")
parser.add_argument("--table", required=True)
parser.add_argument("--summary", required=True)
options = parser.parse_args()


def read_timing(path):
    rows = {}
    with open(path) as channel:
        header = channel.readline()
        if not header.startswith("# port clock edge check slack_ns"):
            sys.exit(f"ERROR: {path} is no port timing file")
        for line in channel:
            fields = line.split()
            if len(fields) != 5 or fields[3] not in ("setup", "hold"):
                sys.exit(f"ERROR: unparsed line in {path}: {line.strip()}")
            rows[tuple(fields[:4])] = float(fields[4])
    if not rows:
        sys.exit(f"ERROR: no rows in {path}")
    return rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# Arcs
# Error is the model's requirement less flat timing's, that is flat slack
# less model slack, so that a negative error is optimistic.
rows = []
failures = []
for run in options.runs:
    corner, mode, flat_path, model_path = run.split(":")
    flat = read_timing(flat_path)
    model = read_timing(model_path)
    for key in sorted(set(flat) | set(model)):
        port, clock, edge, check = key
        flat_slack = flat.get(key)
        model_slack = model.get(key)
        if flat_slack is None:
            rows.append((corner, mode, port, clock, edge, check, None, model_slack, None, "model only"))
            continue
        if model_slack is None:
            rows.append((corner, mode, port, clock, edge, check, flat_slack, None, None, "FAIL no model arc"))
            failures.append(key + (corner, mode))
            continue
        error = flat_slack - model_slack
        verdict = "FAIL optimistic" if error < -TOLERANCE else ""
        if verdict:
            failures.append(key + (corner, mode))
        rows.append((corner, mode, port, clock, edge, check, flat_slack, model_slack, error, verdict))


def number(value):
    return "-" if value is None else f"{value:.4f}"


with open(options.table, "w") as channel:
    channel.write(f"Timing model of {options.level} against flat timing, every arc, slacks and error in ns\n")
    channel.write("Error is flat slack less model slack; a negative error is optimistic.\n\n")
    channel.write(f"{'Corner':<6} {'Mode':<5} {'Port':<20} {'Clock':<9} {'Edge':<4} {'Check':<5} "
                  f"{'Flat':>9} {'Model':>9} {'Error':>8}  Note\n")
    for corner, mode, port, clock, edge, check, flat_slack, model_slack, error, note in rows:
        channel.write(f"{corner:<6} {mode:<5} {port:<20} {clock:<9} {edge:<4} {check:<5} {number(flat_slack):>9} "
                      f"{number(model_slack):>9} {'-' if error is None else f'{error:+.4f}':>8}  {note}\n")

# Summary by interface group
# The worst (most optimistic) and best error of each group and check over
# corners, modes and edges, for setup and hold at the level above.
summary = defaultdict(list)
for corner, mode, port, clock, edge, check, _, _, error, _ in rows:
    if error is not None:
        summary[(group_of(port), clock, check)].append(error)

with open(options.summary, "w") as channel:
    channel.write(f"Timing model error of {options.level} by interface group, ns, over corners "
                  f"{' '.join(sorted({run.split(':')[0] for run in options.runs}))} "
                  f"and modes {' '.join(sorted({run.split(':')[1] for run in options.runs}))}\n\n")
    channel.write(f"{'Group':<16} {'Clock':<9} {'Check':<5} {'Arcs':>5} {'Worst':>8} {'Best':>8}\n")
    for (group, clock, check), errors in sorted(summary.items()):
        channel.write(f"{group:<16} {clock:<9} {check:<5} {len(errors):>5} {min(errors):+8.4f} {max(errors):+8.4f}\n")
    every = [error for errors in summary.values() for error in errors]
    channel.write(f"\nAll arcs: {len(every)}, worst {min(every):+.4f}, best {max(every):+.4f}, "
                  f"optimistic by more than {TOLERANCE * 1000:.0f} ps: {len(failures)}\n")

print(open(options.summary).read().splitlines()[-1])
if failures:
    for failure in failures[:20]:
        print("FAIL " + " ".join(failure))
    print(f"FAIL {options.level}: {len(failures)} arcs optimistic by more than {TOLERANCE * 1000:.0f} ps or missing")
    sys.exit(1)
print(f"PASS {options.level}: every arc within {TOLERANCE * 1000:.0f} ps of flat timing or pessimistic")
