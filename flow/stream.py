# ==========================================================================
# stream.py
# GDS of a routed level, with cell and macro layouts
# ==========================================================================

import os
import sys

import pya


# KLayout ends a script with status 0 when sys.exit is given a message, so
# the message goes to stderr and the status is set apart.
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)

# Inputs
# KLayout passes design, def_file, lef_files, gds_files, layer_map, gds_file
# and block, the top level's name, as variables. The LEF paths are made
# absolute, since KLayout reads relative ones from the DEF's folder, and a
# macro whose LEF it misses becomes an empty outline that turns about the
# wrong origin.
block  = globals().get("block") or design
prefix = f"{block}_" if block == design else f"{block}_{design}_"

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files.split()]
for lef in options.lefdef_config.lef_files:
    if not os.path.exists(lef):
        stop(f"ERROR: no LEF {lef}")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.produce_pins = True

# ==========================================================================
# Cell copies
# ==========================================================================

# Cell comparison
def own_shapes(cell):
    layout = cell.layout()
    return {(info.layer, info.datatype): cell.shapes(index) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not cell.shapes(index).is_empty()}


def texts(shapes):
    return sorted(f"{text.string} {text.trans}" for text in pya.Texts(shapes).each())


def placements(cell, name_of):
    return sorted(f"{name_of(inst.cell_index)} {trans}" for inst in cell.each_inst() for trans in inst.cell_inst.each_cplx_trans())


def same_cell(cell, other, name_of):
    ours, theirs = own_shapes(cell), own_shapes(other)
    if set(ours) != set(theirs):
        return False
    for layer in ours:
        if not (pya.Region(ours[layer]) ^ pya.Region(theirs[layer])).is_empty():
            return False
        if texts(ours[layer]) != texts(theirs[layer]):
            return False
    return placements(cell, lambda index: cell.layout().cell(index).name) == placements(other, name_of)


# Tree copy
def fill(target, source, gds):
    into, layout = target.layout(), source.layout()
    layers = {index: into.layer(info) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    tree = {source.cell_index(), *source.called_cells()}
    mapping = {}
    for index in layout.each_cell_bottom_up():
        if index not in tree:
            continue
        cell = layout.cell(index)
        copy = target if index == source.cell_index() else into.cell(cell.name)

        # Cells met again
        # Only a cell that the level places itself, such as a standard cell,
        # may come from two layouts, and only as the same cell.
        if copy is not None and not copy.is_empty():
            if cell.name not in outlines or not same_cell(copy, cell, lambda child: into.cell(mapping[child]).name):
                stop(f"ERROR: cell {cell.name} of {gds} is already in the GDS, from another layout")
            mapping[index] = copy.cell_index()
            continue

        if copy is None:
            copy = into.create_cell(cell.name)
        mapping[index] = copy.cell_index()
        for layer, onto in layers.items():
            copy.shapes(onto).insert(cell.shapes(layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[inst.cell_index]
            copy.insert(array, into.properties_id(layout.properties(inst.prop_id)) if inst.prop_id else 0)


# ==========================================================================
# Routed level
# ==========================================================================

# Outlines and vias
# Cells and macros come from the LEFs as outlines, which are emptied here and
# filled from their layouts. The DEF's own vias keep their shapes.
routed = pya.Layout()
routed.read(def_file, options)
top = routed.cell(design)
outlines = set()
for cell in routed.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
    else:
        cell.clear()
        outlines.add(cell.name)

final = pya.Layout()
final.dbu = routed.dbu
final.create_cell(design).copy_tree(top)

# ==========================================================================
# Layouts
# ==========================================================================

# Each layout is read into a layout of its own and copied from there, since
# the kit's SRAMs share cell names and a merged read keeps only the first
# cell of a name.
renamed = 0
for gds in gds_files.split():
    layout = pya.Layout()
    layout.read(gds)
    supplied = [name for name in sorted(outlines) if layout.has_cell(name) and final.cell(name).is_empty()]

    # Units
    if layout.dbu != final.dbu:
        layout.transform(pya.ICplxTrans(layout.dbu / final.dbu))
        layout.dbu = final.dbu

    # Prefix
    # Cells below a macro take the level's prefix, but for those that the
    # level places itself. A level of this block, streamed here, names its
    # GDS library after its top cell and keeps the names it was given.
    if layout.meta_info_value("libname") not in {cell.name for cell in layout.top_cells()}:
        below = {index for name in supplied for index in layout.cell(name).called_cells()}
        for index in sorted(below):
            if layout.cell(index).name not in outlines:
                layout.cell(index).name = prefix + layout.cell(index).name
                renamed += 1

    # Copy
    for name in supplied:
        if final.cell(name).is_empty():
            fill(final.cell(name), layout.cell(name), gds)

# ==========================================================================
# Checks and output
# ==========================================================================

# Missing layouts
errors = 0
for cell in final.each_cell():
    if cell.name in outlines and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
print(f"{final.cells()} cells, {renamed} given the prefix {prefix}, {errors} without layout")

# Output
save = pya.SaveLayoutOptions()
save.gds2_libname = design
final.write(gds_file, save)
sys.exit(1 if errors else 0)
