# ==========================================================================
# gds_cells.py
# Cells of a level's GDS by source layout
# ==========================================================================

import os
import sys
from collections import Counter, defaultdict

import pya


# KLayout ends a script with status 0 when sys.exit is given a message, so
# the message goes to stderr and the status is set apart.
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)

# Inputs
# KLayout passes design, gds_file, gds_files (in the order that the stream
# merged them) and report as variables, and block as the stream had it. The
# first source is the kit's cell library, whose names every level keeps.
block  = globals().get("block") or design
prefix = f"{block}_" if block == design else f"{block}_{design}_"
routed = -1

sources = gds_files.split()
for source in sources:
    if not os.path.exists(source):
        stop(f"ERROR: no GDS {source}")


def label(number):
    return "routed level" if number == routed else "/".join(os.path.abspath(sources[number]).split("/")[-2:])


# ==========================================================================
# Cell comparison
# ==========================================================================

# Counterparts
# A renamed cell stands for the source's cell of its name less the level's
# prefix.
def counterpart(layout, name):
    if layout.has_cell(name):
        return layout.cell(name)
    if name.startswith(prefix) and layout.has_cell(name[len(prefix):]):
        return layout.cell(name[len(prefix):])
    return None


def layers_of(cell):
    layout = cell.layout()
    return {f"{info.layer}/{info.datatype}": index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def texts(collection):
    return sorted(f"{text.string} {text.trans}" for text in collection.each())


def placements(cell, name_of):
    return sorted(f"{name_of(inst.cell_index)} {trans}" for inst in cell.each_inst() for trans in inst.cell_inst.each_cplx_trans())


# Own shapes and placements
def same_cell(cell, other):
    ours, theirs = layers_of(cell), layers_of(other)
    for layer in set(ours) | set(theirs):
        mine = cell.shapes(ours[layer]) if layer in ours else pya.Shapes()
        yours = other.shapes(theirs[layer]) if layer in theirs else pya.Shapes()
        if not (pya.Region(mine) ^ pya.Region(yours)).is_empty() or texts(pya.Texts(mine)) != texts(pya.Texts(yours)):
            return False

    def name_in_source(index):
        found = counterpart(other.layout(), cell.layout().cell(index).name)
        return found.name if found else "?"

    return placements(cell, name_in_source) == placements(other, lambda index: other.layout().cell(index).name)


# Flattened differences
def flat(kind, cell, layers, layer):
    return kind(cell.begin_shapes_rec(layers[layer])) if layer in layers else kind()


def differing_layers(cell, other):
    ours, theirs = layers_of(cell), layers_of(other)
    found = []
    for layer in sorted(set(ours) | set(theirs)):
        if not (flat(pya.Region, cell, ours, layer) ^ flat(pya.Region, other, theirs, layer)).is_empty():
            found.append(layer)
        elif texts(flat(pya.Texts, cell, ours, layer)) != texts(flat(pya.Texts, other, theirs, layer)):
            found.append(f"{layer} texts")
    return found


# ==========================================================================
# Layouts
# ==========================================================================

final = pya.Layout()
final.read(gds_file)
top = final.cell(design)
if top is None:
    stop(f"ERROR: no cell {design} in the GDS")

# Sources
layouts = []
for source in sources:
    layout = pya.Layout()
    layout.read(source)
    layouts.append(layout)
kit_cells = {cell.name for cell in layouts[0].each_cell()}
top_cells = [{cell.name for cell in layout.top_cells()} for layout in layouts]

# Placements
placed = Counter({top.cell_index(): 1})
for index in final.each_cell_top_down():
    for inst in final.cell(index).each_inst():
        placed[inst.cell_index] += placed[index] * inst.size()

# Own sources
# A cell that the routed level places comes from the first source that holds
# it as a top cell, or else from the routed level itself, as its vias do. A
# cell below a macro comes from the macro's own source.
owners = defaultdict(set, {top.cell_index(): {routed}})
for index in final.each_cell_top_down():
    for child in final.cell(index).each_child_cell():
        for owner in owners[index]:
            if owner != routed:
                owners[child].add(owner)
                continue
            name = final.cell(child).name
            owners[child].add(next((number for number, names in enumerate(top_cells) if name in names), routed))

# Netlist names
# The cells that the level places keep their names, and so do those that a
# level below places, which names its GDS library after its top cell.
levels = {number for number, layout in enumerate(layouts) if layout.meta_info_value("libname") in top_cells[number]}
kept = {design}
for child in top.each_child_cell():
    if any(final.cell(child).name in names for names in top_cells):
        kept.add(final.cell(child).name)
    if owners[child] & levels:
        kept |= {final.cell(index).name for index in final.cell(child).each_child_cell()}

# ==========================================================================
# Cells
# ==========================================================================

rows = []
totals = Counter()
held = 0
shared = 0
foreign = 0
unnamed = 0
for cell in final.each_cell():
    index = cell.cell_index()
    if not owners[index]:
        foreign += 1
        rows.append((cell.name, "none", 0, f"not under {design}"))
        continue
    numbers = sorted(owners[index])
    totals[label(numbers[0])] += 1
    notes = []

    # Shared names
    holders = [number for number, layout in enumerate(layouts) if counterpart(layout, cell.name) is not None]
    if len(holders) > 1 and cell.name not in kit_cells:
        held += 1
        notes.append("name held by " + ", ".join(label(number) for number in holders))
    if len(numbers) > 1 and cell.name not in kit_cells:
        shared += 1
        notes.append("placed through two sources")

    # Block prefix
    if not cell.name.startswith(f"{block}_") and cell.name not in kit_cells | kept:
        unnamed += 1
        notes.append(f"no {block}_ prefix")

    # Source layouts
    for number in numbers:
        if number == routed:
            continue
        other = counterpart(layouts[number], cell.name)
        if other is None:
            foreign += 1
            notes.append(f"not in {label(number)}")
        elif not same_cell(cell, other):
            foreign += 1
            layers = differing_layers(cell, other)
            notes.append(f"not {label(number)}'s: " + (f"differs on {' '.join(layers)}" if layers else "same shapes, other hierarchy"))
    rows.append((cell.name, ", ".join(label(number) for number in numbers), placed[index], "; ".join(notes)))

# ==========================================================================
# Report
# ==========================================================================

# Summary
with open(report, "w") as channel:
    channel.write(f"GDS cells of {design}, written by flow/views/gds_cells.py\n\n")
    channel.write(f"{'Source':48s} {'Cells':>6s}\n")
    for origin in [label(routed)] + [label(number) for number in range(len(sources))]:
        channel.write(f"{origin:48s} {totals[origin]:6d}\n")
    channel.write(f"{'Total':48s} {final.cells():6d}\n\n")
    channel.write(f"{'Names held by two or more sources, standard cells aside':72s} {held:6d}\n")
    channel.write(f"{'Names placed through two or more sources, standard cells aside':72s} {shared:6d}\n")
    channel.write(f"{'Cells not drawn from their own source':72s} {foreign:6d}\n")
    channel.write(f"{'Cells without the block prefix, standard cells and netlist names aside':72s} {unnamed:6d}\n\n")
    channel.write(f"{'Cell':56s} {'Source':48s} {'Placements':>10s}  Notes\n")
    for name, origin, count, notes in sorted(rows, key=lambda row: (row[1], row[0])):
        channel.write(f"{name:56s} {origin:48s} {count:10d}  {notes}\n")

# Verdict
print(f"{final.cells()} cells, names held by two sources {held}, placed through two sources {shared}, "
      f"{foreign} cells not drawn from their own source, {unnamed} without the block prefix")
if held or shared or foreign or unnamed:
    print(f"ERROR: the GDS of {design} has cells that are shared, foreign or without the block prefix; see {report}")
    sys.exit(1)
