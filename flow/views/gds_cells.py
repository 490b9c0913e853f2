# ==========================================================================
# gds_cells.py
# Cells of a level's GDS by source layout
# ==========================================================================

import os
import sys
from collections import Counter

import pya

# Inputs
# KLayout passes design, gds_file, gds_files (in the order that the stream
# merged them) and report as variables.
sources = gds_files.split()
for source in sources:
    if not os.path.exists(source):
        sys.exit(f"ERROR: no GDS {source}")


def label(path):
    return "/".join(os.path.abspath(path).split("/")[-2:])


# Layers on which two cells of the same name differ. Own shapes and
# placements are compared first, arrays taken apart, and where those differ
# the flattened shapes are. Texts are left out.
def layers_of(cell, shapes):
    layout = cell.layout()
    return {str(layout.get_info(index)): pya.Region(shapes(cell, index)) for index in layout.layer_indexes()}


def differing_layers(cell, other, shapes):
    ours = layers_of(cell, shapes)
    theirs = layers_of(other, shapes)
    empty = pya.Region()
    return [name for name in sorted(set(ours) | set(theirs))
            if not (ours.get(name, empty) ^ theirs.get(name, empty)).is_empty()]


def placements_of(cell):
    layout = cell.layout()
    return sorted(f"{layout.cell(inst.cell_index).name} {trans}"
                  for inst in cell.each_inst() for trans in inst.cell_inst.each_cplx_trans())


def differences(cell, other):
    own = differing_layers(cell, other, lambda which, index: which.shapes(index))
    if not own and placements_of(cell) == placements_of(other):
        return []
    return differing_layers(cell, other, lambda which, index: which.begin_shapes_rec(index)) or ["hierarchy"]


final = pya.Layout()
final.read(gds_file)
top = final.cell(design)
if top is None:
    sys.exit(f"ERROR: no cell {design} in the GDS")

layouts = []
for source in sources:
    layout = pya.Layout()
    layout.read(source)
    layouts.append(layout)

# Placements
# Each cell's count of placements through the whole hierarchy.
placements = Counter({top.cell_index(): 1})
for index in final.each_cell_top_down():
    cell = final.cell(index)
    if placements[index] == 0:
        continue
    for inst in cell.each_inst():
        placements[inst.cell_index] += placements[index] * inst.size()

# Sources
# A cell takes the layout of the first source that holds its name, as in the
# stream. The level's own vias and top cell come from its routed DEF, which
# was read ahead of every source.
own_vias = {final.cell(index).name for index in top.each_child_cell() if final.cell(index).name.startswith("VIA_")}
rows = []
totals = Counter()
mismatches = 0
for cell in final.each_cell():
    holders = [number for number, layout in enumerate(layouts) if layout.has_cell(cell.name)]
    if cell.name == design or cell.name in own_vias:
        origin = "routed level"
    elif holders:
        origin = label(sources[holders[0]])
        holders = holders[1:]
    else:
        origin = "routed level"
    others = []
    for number in holders:
        found = differences(cell, layouts[number].cell(cell.name))
        mismatches += bool(found) and found != ["hierarchy"]
        if found == ["hierarchy"]:
            others.append(label(sources[number]) + " (same shapes, other hierarchy)")
        else:
            others.append(label(sources[number]) + (f" (differs on {' '.join(found)})" if found else " (same)"))
    totals[origin] += 1
    rows.append((origin, cell.name, placements[cell.cell_index()], ", ".join(others)))

# Report
with open(report, "w") as channel:
    channel.write(f"GDS cells of {design}, written by flow/views/gds_cells.py\n\n")
    channel.write(f"{'Source':48s} {'Cells':>6s}\n")
    for origin in ["routed level"] + [label(source) for source in sources]:
        channel.write(f"{origin:48s} {totals[origin]:6d}\n")
    channel.write(f"{'Total':48s} {final.cells():6d}\n\n")
    channel.write(f"Cells whose shapes differ from a later source's cell of the same name: {mismatches}\n\n")
    channel.write(f"{'Cell':48s} {'Source':40s} {'Placements':>10s}  Also in\n")
    for origin, name, count, others in sorted(rows, key=lambda row: (row[0], row[1])):
        channel.write(f"{name:48s} {origin:40s} {count:10d}  {others}\n")
print(f"{final.cells()} cells, {mismatches} with other shapes in a later source")
