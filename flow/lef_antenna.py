# ==========================================================================
# lef_antenna.py
# Antenna figures of a level's pins in its abstract
# ==========================================================================

import os
import re
import sys

import odb

database = os.environ["ANTENNA_DATABASE"]
lef      = os.environ["ANTENNA_LEF"]
name     = f"lef_antenna {os.path.basename(lef)}"


def fail(message):
    print(f"Error {name}: {message}")
    sys.exit(1)


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def diff_area(mterm):
    return largest(mterm.getDiffArea())


def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                layer = shape.shape.getTechLayer()
                area = shape.shape.getDX() * shape.shape.getDY() / units**2
                areas[layer] = areas.get(layer, 0.0) + area
    return areas


# Level and its cells
# The figures come from the cell, SRAM and block views in the database,
# which read them from the LEFs at the floorplan.
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Figures by pin
# An input carries the gate area of every input pin on its net, an output
# the diffusion area of the pins that drive its net, and both the metal of
# the net inside the level by layer. Supply and bidirectional pins keep no
# figures. An output whose net climbs above its pin's layer inside the level
# keeps no diffusion, since its driver joins the wires outside only once
# that higher layer is made, and the deck judges the gates outside without
# it until then.
figures = {}
skipped = []
climbing = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getSigType() != "SIGNAL" or bterm.getIoType() not in ("INPUT", "OUTPUT"):
        skipped.append(bterm.getName())
        continue
    pins = [(iterm.getMTerm(), iterm.getIoType()) for iterm in net.getITerms()]
    if bterm.getIoType() == "INPUT":
        area = sum(gate_area(mterm) for mterm, direction in pins if direction == "INPUT")
        kind = "ANTENNAGATEAREA"
    else:
        area = sum(diff_area(mterm) for mterm, direction in pins if direction in ("OUTPUT", "INOUT"))
        kind = "ANTENNADIFFAREA"
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer()
    metal = wire_areas(net)
    if kind == "ANTENNADIFFAREA" and any(wire.getRoutingLevel() > layer.getRoutingLevel() for wire in metal):
        climbing.append(bterm.getName())
        area = 0.0
    partial = [(wire.getName(), round(metal[wire], 4)) for wire in sorted(metal, key=lambda wire: wire.getRoutingLevel())]
    figures[bterm.getName()] = (kind, round(area, 4), layer.getName(), partial)

# Annotated abstract
# Figures already in a pin are replaced, so that a second run changes
# nothing.
with open(lef) as source:
    lines = source.read().splitlines()
annotated = []
pin = None
written = set()
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
        pin = None
    if pin in figures and words[:1] and words[0].startswith("ANTENNA"):
        continue
    if pin in figures and words[:1] == ["PORT"] and pin not in written:
        kind, area, layer, partial = figures[pin]
        for wire, metal in partial:
            if metal > 0:
                annotated.append(f"    ANTENNAPARTIALMETALAREA {metal:.4f} LAYER {wire} ;")
        if area > 0 and kind == "ANTENNAGATEAREA":
            annotated.append("    ANTENNAMODEL OXIDE1 ;")
            annotated.append(f"      ANTENNAGATEAREA {area:.4f} LAYER {layer} ;")
        elif area > 0:
            annotated.append(f"    ANTENNADIFFAREA {area:.4f} LAYER {layer} ;")
        written.add(pin)
    annotated.append(line)

missing = sorted(set(figures) - written)
if missing:
    fail(f"{len(missing)} pins of the database not found in the LEF: {' '.join(missing[:5])}")
master_name = block.getName()
if not re.search(rf"^MACRO {re.escape(master_name)}$", "\n".join(lines), re.M):
    fail(f"the LEF holds no macro {master_name}")

temporary = f"{lef}.antenna"
with open(temporary, "w") as target:
    target.write("\n".join(annotated) + "\n")
os.replace(temporary, lef)

# Read back
# The LEF goes into the same database as a library of its own, and each
# pin must give OpenROAD the figure written.
library = odb.read_lef(db, lef)
master = library.findMaster(master_name) if library else None
if master is None:
    fail(f"OpenROAD reads no macro {master_name} from the annotated LEF")
wrong = []
for pin, (kind, area, layer, partial) in figures.items():
    mterm = master.findMTerm(pin)
    if mterm is None:
        wrong.append(f"{pin} missing")
        continue
    read = gate_area(mterm) if kind == "ANTENNAGATEAREA" else diff_area(mterm)
    if abs(read - area) > 1e-4:
        wrong.append(f"{pin} {read:g} for {area:g}")
if wrong:
    fail(f"{len(wrong)} pins read back wrong: {'; '.join(wrong[:5])}")

# Summary
for kind, label in (("ANTENNAGATEAREA", "inputs"), ("ANTENNADIFFAREA", "outputs")):
    areas = sorted(figure[1] for figure in figures.values() if figure[0] == kind)
    empty = sum(1 for area in areas if area == 0)
    found = [area for area in areas if area > 0]
    span = f"{found[0]:g} to {found[-1]:g} um2" if found else "none"
    print(f"{name}: {len(areas)} {label}, {kind} {span}, {empty} without a figure")
if climbing:
    print(f"{name}: {len(climbing)} outputs routed above their pin's layer inside, no figure: {' '.join(sorted(climbing))}")
print(f"{name}: {len(skipped)} supply or bidirectional pins left as they are: {' '.join(sorted(skipped))}")
