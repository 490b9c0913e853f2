# ==========================================================================
# layout_picture.py
# PNG picture of a DEF or GDS layout
# ==========================================================================
# Run with: klayout -zz -r tools/layout_picture.py -rd layout=X.def -rd image=Y.png -rd lef="a.lef b.lef"

import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
width = int(globals().get("width", "900"))

# Layout
options = pya.LoadLayoutOptions()
if layout.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lef.split()
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_special_routing = False
    config.produce_labels = False
    config.produce_pin_names = False
    config.produce_net_names = False
    options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.add_missing_layers()
view.max_hier()
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#404040")
view.set_config("show-properties", "false")
top = view.active_cellview().layout().top_cell()
view.zoom_box(top.dbbox())
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")

# Picture
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(image, width, height)
