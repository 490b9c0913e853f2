# ==========================================================================
# eco_picture.py
# Layout picture of the ECO's spares and patch wires
# ==========================================================================

import os
import sys

import pya


# KLayout swallows the message of sys.exit and returns 0, so the message
# is printed and the status given apart.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# Shapes
# KLayout passes gds_file, shapes, window, layer_props, png_file and width.
# The shape file holds 'spare NAME x0 y0 x1 y1' and 'wire LAYER x0 y0 x1 y1'
# lines in um.
if not os.path.exists(shapes):
    fail(f"no shape file {shapes}")
spares = []
wires = []
with open(shapes) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("spare", "wire"):
            fail(f"{shapes} line {number} is not a spare or a wire: {line.strip()}")
        box = pya.DBox(*[float(value) for value in fields[2:]])
        (spares if fields[0] == "spare" else wires).append((fields[1], box))
if not spares or not wires:
    fail(f"{shapes} holds no spare or no wire")

# Layout in grey
# Only the cell rows' Metal1 and the macro outlines are drawn, in light grey,
# so that the patch stands out.
if not os.path.exists(gds_file):
    fail(f"no GDS {gds_file}")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
shown = ("Metal1.drawing", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(properties.name.startswith(name) for name in shown)
    properties.fill_color = 0xe4e4e4
    properties.frame_color = 0xc8c8c8
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

frame = pya.DBox(*[float(value) for value in window.split()])
pixels = int(width)
view.resize(pixels, int(pixels * frame.height() / frame.width()))
view.zoom_box(frame)

# Markers
# A marker disappears with its object, so every one is kept in markers.
markers = []
colours = {"Metal2": 0xd00000, "Metal3": 0x0000d0}
for layer_name, box in wires:
    marker = pya.Marker(view)
    marker.set(box)
    marker.color = colours.get(layer_name, 0x008000)
    marker.line_width = 2
    markers.append(marker)
for name, box in spares:
    marker = pya.Marker(view)
    marker.set(box.enlarged(2.0, 2.0))
    marker.color = 0x008000
    marker.frame_color = 0x008000
    marker.line_width = 3
    markers.append(marker)

view.save_image(png_file, pixels, int(pixels * frame.height() / frame.width()))
print(f"Wrote {png_file}: {len(spares)} spares, {len(wires)} wire shapes")
