# ==========================================================================
# picture.py
# Layout picture of a level's GDS
# ==========================================================================

import pya

# KLayout passes gds_file, layer_props, png_file and width as variables.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()

# Fill and cell internals below Metal1 only blur the picture at this size.
hidden = ("Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD", "PWell", "ThickGateOx", "Substrate", "EdgeSeal")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if any(properties.name.startswith(name) for name in hidden) or ".pin" in properties.name:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.resize(int(width), height)
view.zoom_box(box)
view.save_image(png_file, int(width), height)
