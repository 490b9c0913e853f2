# ==========================================================================
# stream.py
# GDS of a routed level, with cell and macro layouts
# ==========================================================================

import os
import sys

import pya

# Inputs
# KLayout passes design, def_file, lef_files, gds_files, layer_map and
# gds_file as variables. The LEF paths are made absolute, since KLayout
# reads relative ones from the DEF's folder, and a macro whose LEF it misses
# becomes an empty outline that turns about the wrong origin.
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.abspath(layer_map)
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lef_files.split()]
for lef in options.lefdef_config.lef_files:
    if not os.path.exists(lef):
        sys.exit(f"ERROR: no LEF {lef}")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.produce_pins = True

# Routed level
# Cells and macros come from the LEFs as outlines. They are emptied and made
# ghost cells, which the first layout of the same name then fills. The DEF's
# own vias keep their shapes.
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
outlines = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
        outlines.add(cell.name)

# Layouts
# A cell that is already filled keeps its layout, since a hardened block
# carries the same standard cells as the level above it.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

# Top cell alone
# Cells of the layouts that the level does not use are dropped.
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.name in outlines and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
print(f"{final.cells()} cells, {errors} without layout")

final.write(gds_file)
sys.exit(1 if errors else 0)
