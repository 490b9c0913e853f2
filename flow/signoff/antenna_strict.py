# ==========================================================================
# antenna_strict.py
# Verdict of the strict antenna deck on a GDS
# ==========================================================================

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

report  = os.environ.get("REPORT", "")
deck    = os.environ.get("DECK", "")
allowed = os.environ.get("ALLOWED", "")
top     = os.environ.get("TOP", "")
name    = f"antenna_strict {top}"


def fail(message):
    print(f"FAIL {name}: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


# Rules and figures
# The metal and via rules carry the cumulative ratio up to their layer.
# The rest report shapes without a figure, and any of them fails too.
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias   = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
via_sums   = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
figure_of = {}
for layer, ratio in zip(metals, metal_sums):
    figure_of[f"Ant.b_{layer}"] = ratio
    figure_of[f"Ant.e_{layer}"] = ratio
for layer, ratio in zip(vias, via_sums):
    figure_of[f"Ant.d_{layer}"] = ratio
    figure_of[f"Ant.f_{layer}"] = ratio
rules = set(figure_of) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}

# Deck
# The kit's own deck counts a driver that only a higher metal joins, so a
# run of it must not pass for the strict one.
strict_marks = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area(#{var})"]
if not os.path.isfile(deck):
    fail(f"deck {deck or 'DECK'} is missing")
deck_text = open(deck).read()
absent = [mark for mark in strict_marks if mark not in deck_text]
if absent:
    fail(f"{deck} is not the strict deck, it lacks {' and '.join(absent)}")

# Report
if not os.path.isfile(report):
    fail(f"report {report or 'REPORT'} is missing")
try:
    database = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"report {report} is unreadable: {error}")
if database.findtext("top-cell") != top:
    fail(f"report {report} is of top cell {database.findtext('top-cell')}, not {top}")
if os.path.basename(deck) not in (database.findtext("generator") or ""):
    fail(f"report {report} was not written by {deck}")

limits = {}
categories = database.find("categories")
for category in categories.iter("category") if categories is not None else []:
    rule = category.findtext("name")
    found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
    if rule in figure_of and found:
        limits[rule] = float(found.group(1))
    elif rule in rules:
        limits[rule] = None
missing = sorted(rules - set(limits))
if missing:
    fail(f"report {report} is incomplete, rules {' '.join(missing)} are missing")
no_limit = sorted(rule for rule in figure_of if limits[rule] is None)
if no_limit:
    fail(f"report {report} gives no limit for {' '.join(no_limit)}")

# Violations by gate
# A gate over the limit is reported by its rule at each layer from the
# first one it breaks, so it is counted once, with its largest figure.
gates = {}
unparsed = []
items = database.find("items")
for item in items if items is not None else []:
    rule = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or ""
    values = [value.text or "" for value in item.iter("value")]
    shapes = [value for value in values if re.match(r"(polygon|box): ", value)]
    numbers = dict(re.findall(r"^\[#(\w+)\] float: (\S+)$", "\n".join(values), re.M))
    if rule not in rules or not shapes or (rule in figure_of and figure_of[rule] not in numbers):
        unparsed.append(f"{rule or 'no rule'} in {cell or 'no cell'}")
        continue
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", shapes[0])]
    if not points:
        unparsed.append(f"{rule} in {cell}, shape {shapes[0]}")
        continue
    x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
    y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
    figure = float(numbers[figure_of[rule]]) if rule in figure_of else None
    gate = gates.setdefault((cell, round(x, 3), round(y, 3)), {"rules": [], "figure": None, "rule": rule})
    gate["rules"].append(rule)
    if figure is not None and (gate["figure"] is None or figure > gate["figure"]):
        gate["figure"] = figure
        gate["rule"] = rule
if unparsed:
    fail(f"{len(unparsed)} report items not understood, first {'; '.join(unparsed[:5])}")

# Gates that may stand
# Each line: cell, gate centre x and y in um, largest figure, reason.
standing = {}
if allowed:
    if not os.path.isfile(allowed):
        fail(f"list {allowed} is missing")
    for number, line in enumerate(open(allowed), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 4)
        try:
            standing[(words[0], round(float(words[1]), 3), round(float(words[2]), 3))] = (float(words[3]), words[4])
        except (IndexError, ValueError):
            fail(f"{allowed} line {number} is not 'cell x y figure reason'")

# Verdict
def listed(cell, x, y):
    for key in standing:
        if key[0] == cell and abs(key[1] - x) < 0.01 and abs(key[2] - y) < 0.01:
            return key
    return None


over = []
used = set()
for (cell, x, y), gate in sorted(gates.items(), key=lambda entry: -(entry[1]["figure"] or 0)):
    figure = gate["figure"]
    text = f"gate at ({x:.3f} {y:.3f}) in {cell}: {gate['rule']}"
    if figure is not None:
        text += f" ratio {figure:.1f} over {limits[gate['rule']]:g}"
    text += f", {len(gate['rules'])} rules"
    key = listed(cell, x, y)
    if key and figure is not None and figure <= standing[key][0]:
        used.add(key)
        print(f"NOTE {name}: {text}, may stand: {standing[key][1]}")
        continue
    over.append(text)
for key in sorted(set(standing) - used):
    print(f"NOTE {name}: listed gate at ({key[1]:.3f} {key[2]:.3f}) in {key[0]} is not over its figure")

for text in over:
    print(f"FAIL {name}: {text}")
if over:
    print(f"0 passed, {len(over)} failed")
    sys.exit(1)
standing_count = f", {len(used)} listed gates over it may stand" if used else ""
print(f"PASS {name}: no gate over the limit in {len(rules)} rules{standing_count}")
print("1 passed, 0 failed")
