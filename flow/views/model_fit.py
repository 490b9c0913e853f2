# ==========================================================================
# model_fit.py
# Liberty model fitted to flat port timing
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys

# On-chip variation of sign-off, which the level above applies to the
# model's delay arcs but not to its setup and hold arcs
LATE  = 1.05
EARLY = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--model", required=True, help="model as written by write_timing_model")
parser.add_argument("--flat", nargs="+", required=True, help="MODE=FILE, flat port timing of each mode")
parser.add_argument("--output", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--margin", type=float, default=0.001)
parser.add_argument("--rounds", type=int, default=4)
options = parser.parse_args()


def read_timing(path):
    rows = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"ERROR: unparsed line in {path}: {line.strip()}")
            rows[tuple(fields[:4])] = float(fields[4])
    return rows


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("ERROR: unbalanced Liberty group")


# Model arcs
# Each timing group of a pin as (pin, clock, type, start, end), in the order
# of the text.
def timing_groups(text):
    groups = []
    cell = text.index(f'cell ("{options.level}")')
    for match in re.finditer(r'\bpin\("([^"]+)"\) \{', text[cell:]):
        start = cell + match.start()
        end = block_end(text, start)
        for group in re.finditer(r"timing\(\) \{", text[start:end]):
            group_start = start + group.start()
            group_end = block_end(text, group_start)
            body = text[group_start:group_end]
            related = re.search(r'related_pin : "(\w+)";', body)
            kind = re.search(r"timing_type : (\w+);", body).group(1)
            if related is None:
                continue
            clock = related.group(1)
            groups.append((match.group(1), clock, kind, group_start, group_end))
    return groups


def shift_table(body, table, offset):
    pattern = re.compile(table + r'(\(\w+\) \{(?:\s*index_1\("[^"]*"\);)?\s*values\(")([^"]*)("\))')

    def shifted(match):
        values = ",".join(f"{float(value) + offset:.5f}" for value in match.group(2).split(","))
        return table + match.group(1) + values + match.group(3)

    body, count = pattern.subn(shifted, body)
    if count != 1:
        sys.exit(f"ERROR: {count} tables {table} in a timing group")
    return body


def check_kind(kind):
    if kind.startswith("setup_"):
        return "setup"
    if kind.startswith("hold_"):
        return "hold"
    if kind.endswith("_edge"):
        return "delay"
    return None


def evaluate(library, mode, rows_path):
    wrapper = os.path.join(options.work, f"{options.level}_wrapper.v")
    subprocess.run([sys.executable, "flow/views/model_wrapper.py", library, options.level, wrapper], check=True)
    environment = dict(os.environ, LEVEL=options.level, CORNER=options.corner, SIGNOFF_MODE=mode, SIDE="model",
                       MODEL_LIB=library, WRAPPER=wrapper, PORT_TIMING=rows_path)
    log = rows_path.replace(".txt", ".log")
    with open(log, "w") as channel:
        result = subprocess.run(["sta", "-exit", "-no_splash", "-threads", "1", "flow/views/port_timing.tcl"],
                                env=environment, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"ERROR: model timing failed, see {log}")
    return read_timing(rows_path)


flat = {}
for item in options.flat:
    mode, path = item.split("=", 1)
    flat[mode] = read_timing(path)

text = open(options.model).read()
os.makedirs(options.work, exist_ok=True)

# Missing setup and hold arcs
# A check that flat timing has and the model lacks gets an arc of zero,
# which the rounds below then fit.
present = {(pin, clock, check_kind(kind)) for pin, clock, kind, _, _ in timing_groups(text)}
missing = sorted({(port, clock, check) for rows in flat.values() for port, clock, _, check in rows
                  if (port, clock, check) not in present
                  and not (port, clock, "delay") in present})
for port, clock, check in reversed(missing):
    match = re.search(r'\bpin\("' + re.escape(port) + r'"\) \{', text)
    if match is None:
        sys.exit(f"ERROR: no pin {port} in the model")
    if re.search(r"direction : output;", text[match.start():block_end(text, match.start())]):
        sys.exit(f"ERROR: no {check} arc from {clock} to output {port} in the model")
    group = (f'      timing() {{\n        related_pin : "{clock}";\n        timing_type : {check}_rising;\n'
             f'        rise_constraint(scalar) {{\n          values("0.00000");\n        }}\n'
             f'        fall_constraint(scalar) {{\n          values("0.00000");\n        }}\n      }}\n')
    end = block_end(text, match.start())
    text = text[:end - 1].rstrip(" ") + group + "    " + text[end - 1:]
    print(f"added {check} arc {port} from {clock}")

# Rounds
# Each round times the model against flat timing in every mode and moves each
# table by the worst optimism of its arc and edge. A setup or hold arc moves
# by the optimism itself. A delay arc serves setup and hold both, and the
# level above derates it, so it moves to balance the two.
for round_number in range(options.rounds):
    candidate = os.path.join(options.work, f"round{round_number}.lib")
    with open(candidate, "w") as channel:
        channel.write(text)
    optimism = {}
    for mode, rows in flat.items():
        model = evaluate(candidate, mode, os.path.join(options.work, f"round{round_number}_{mode}.txt"))
        for key, slack in rows.items():
            if key not in model:
                sys.exit(f"ERROR: no model path for {' '.join(key)} in {mode}")
            value = model[key] - slack
            optimism[key] = max(optimism.get(key, value), value)

    moves = {}
    for pin, clock, kind, _, _ in timing_groups(text):
        check = check_kind(kind)
        for edge in ("rise", "fall"):
            if check in ("setup", "hold"):
                value = optimism.get((pin, clock, edge, check))
                if value is not None:
                    moves[(pin, clock, kind, edge)] = value + options.margin
            elif check == "delay":
                late = optimism.get((pin, clock, edge, "setup"))
                early = optimism.get((pin, clock, edge, "hold"))
                if late is not None and early is not None:
                    moves[(pin, clock, kind, edge)] = (late - early) / (LATE + EARLY)
                elif late is not None:
                    moves[(pin, clock, kind, edge)] = (late + options.margin) / LATE
                elif early is not None:
                    moves[(pin, clock, kind, edge)] = -(early + options.margin) / EARLY

    worst = max(optimism.values())
    largest = max((abs(value) for value in moves.values()), default=0)
    print(f"round {round_number}: worst optimism {worst * 1000:+.1f} ps, largest move {largest * 1000:.1f} ps")
    if largest < 0.0002:
        break

    for pin, clock, kind, start, end in reversed(timing_groups(text)):
        body = text[start:end]
        for edge in ("rise", "fall"):
            offset = moves.get((pin, clock, kind, edge))
            if offset is None:
                continue
            table = {"setup": f"{edge}_constraint", "hold": f"{edge}_constraint", "delay": f"cell_{edge}"}[check_kind(kind)]
            body = shift_table(body, table, offset)
        text = text[:start] + body + text[end:]

with open(options.output, "w") as channel:
    channel.write(text)
