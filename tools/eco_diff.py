# ==========================================================================
# eco_diff.py
# Cells and wires that an ECO changed, from two DEFs
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--list", action="store_true")
arguments = parser.parse_args()

filler = re.compile(r"^sg13g2_fill_\d+$")


def sections(path):
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            entry.extend(words)
            if words[-1] != ";":
                continue
            name = entry[1]
            if section == "COMPONENTS":
                place = entry[entry.index("+") + 1:entry.index(";")] if "+" in entry else []
                components[name] = (entry[2], " ".join(place))
            else:
                nets[name] = entry
            entry = []
    if section is not None:
        sys.exit(f"{path}: section {section} does not end")
    return components, nets


def wiring(entry):
    # Pins and the routed wires of a net, in the order written
    text = " ".join(entry[2:])
    pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0])
    routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
    layers = set(re.findall(r"(?:^|NEW )\s*(\S+)", routed))
    return sorted(pins), routed, layers


def layer_pieces(routed):
    # Each routed piece by its metal layer, and each via by its cut layer
    pieces = Counter()
    for piece in routed.replace(";", "").split("NEW"):
        words = piece.split()
        if not words:
            continue
        pieces[(words[0], piece.strip())] += 1
        for word in words[1:]:
            via = re.match(r"^(TopVia\d|Via\d)", word)
            if via:
                pieces[(via.group(1), piece.strip())] += 1
    return pieces


def changed_layers(start_routed, final_routed):
    start = layer_pieces(start_routed)
    final = layer_pieces(final_routed)
    return {layer for layer, piece in (start - final) + (final - start)}


start_cells, start_nets = sections(arguments.start)
final_cells, final_nets = sections(arguments.final)

added = [name for name in final_cells if name not in start_cells]
removed = [name for name in start_cells if name not in final_cells]
resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]
           and not filler.match(final_cells[name][0])]
moved = [name for name in final_cells if name in start_cells and final_cells[name][1] != start_cells[name][1]]
kinds = Counter(final_cells[name][0] for name in added)

fill_added = [name for name in added if filler.match(final_cells[name][0])]
fill_removed = [name for name in removed if filler.match(start_cells[name][0])]

# New nets, start nets whose pins changed, and start nets whose wires alone
# changed, which the router moved beside the nets that it routed again
created = []
repinned = []
nudged = []
layers = Counter()
for name, entry in final_nets.items():
    pins, routed, used = wiring(entry)
    if name not in start_nets:
        created.append(name)
        layers.update(used)
        continue
    start_pins, start_routed, start_used = wiring(start_nets[name])
    if pins != start_pins:
        repinned.append(name)
        layers.update(used)
    elif routed != start_routed:
        nudged.append(name)
        layers.update(used)
gone = [name for name in start_nets if name not in final_nets]

# Layers whose wires changed, by net
changed = Counter()
for name in created:
    changed.update(changed_layers("", wiring(final_nets[name])[1]))
for name in repinned + nudged:
    changed.update(changed_layers(wiring(start_nets[name])[1], wiring(final_nets[name])[1]))
for name in gone:
    changed.update(changed_layers(wiring(start_nets[name])[1], ""))

print("Cells")
print(f"  added, fill aside       {len(added) - len(fill_added):6d}")
print(f"  removed, fill aside     {len(removed) - len(fill_removed):6d}")
print(f"  resized                 {len(resized):6d}")
print(f"  moved                   {len(moved):6d}")
print(f"  fill added, removed     {len(fill_added):6d} {len(fill_removed):6d}")
print("Added cells by kind")
for kind, count in sorted(kinds.items()):
    if not filler.match(kind):
        print(f"  {kind:24s}{count:6d}")
print("Nets")
print(f"  new                     {len(created):6d}")
print(f"  pins changed            {len(repinned):6d}")
print(f"  wires alone changed     {len(nudged):6d}")
print(f"  removed                 {len(gone):6d}")
print("Layers of those nets, by net")
for layer, count in sorted(layers.items()):
    print(f"  {layer:24s}{count:6d}")
print("Layers whose wires changed, by net")
for layer, count in sorted(changed.items()):
    print(f"  {layer:24s}{count:6d}")
if arguments.list:
    print("Removed cells: " + " ".join(name for name in removed if name not in fill_removed))
    print("Resized cells: " + " ".join(f"{name} {start_cells[name][0]}>{final_cells[name][0]}" for name in resized))
    print("Moved cells: " + " ".join(moved))
    print("Nets whose wires alone changed: " + " ".join(nudged))
