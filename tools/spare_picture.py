# ==========================================================================
# spare_picture.py
# Layout picture of a level with its spare groups
# ==========================================================================

import os
import sys

import pya


# KLayout swallows the message of sys.exit and returns 0, so the message
# is printed and the status given apart.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)

# Spare group boxes
# KLayout passes gds_file, boxes, layer_props, png_file and width as
# variables. The box file holds one line per group, its name and corners
# in um in the level's own frame.
if not os.path.exists(boxes):
    fail(f"no spare box file {boxes}")
groups = []
with open(boxes) as lines:
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            name, corners = fields[0], [float(value) for value in fields[1:]]
        except ValueError:
            corners = []
        if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
            fail(f"{boxes} line {number} is not 'name xmin ymin xmax ymax': {line.strip()}")
        groups.append((name, pya.DBox(*corners)))
if not groups:
    fail(f"{boxes} holds no spare group")

# Layout as in flow/picture.py
if not os.path.exists(gds_file):
    fail(f"no GDS {gds_file}")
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

outline = view.active_cellview().cell.dbbox()
for name, box in groups:
    if not outline.contains(box.p1) or not outline.contains(box.p2):
        fail(f"spare group {name} {box} lies outside the layout {outline}")

pixels = int(width)
height = int(pixels * outline.height() / outline.width())
view.resize(pixels, height)
view.zoom_box(outline)

# Group markers
# Markers are sized in pixels, so they read alike at any width. Each frame
# is widened by 3 pixels, since a 60 um group spans only some 16 pixels of
# the top at 1000 pixels.
view.set_config("default-font-size", "2")
scale = outline.width() / pixels
margin, gap, padding = 3 * scale, 2 * scale, 3 * scale
character, text_height = 11 * scale, 16 * scale

# A marker disappears with its object, so every one is kept in markers.
markers = []
def marker(shape, line_width=1):
    item = pya.Marker(view)
    item.set(shape)
    item.frame_color = 0x000000
    item.line_width = line_width
    item.halo = 1
    markers.append(item)
    return item

frames = [box.enlarged(margin, margin) for name, box in groups]
for box in frames:
    marker(box, 3)

# Label backgrounds
# Marker fills are drawn over marker texts, so the backgrounds go on a
# spare layer (10000/0, unused by the kit) placed last in the layer list,
# which puts it over the layout and under the markers.
layout = view.active_cellview().layout()
if layout.find_layer(10000, 0) is not None:
    fail(f"{gds_file} already holds layer 10000/0")
background = layout.layer(pya.LayerInfo(10000, 0))
properties = pya.LayerPropertiesNode()
properties.source = "10000/0@1"
properties.fill_color = properties.frame_color = 0xffffff
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

# Group labels
# Each label takes the first of eight places around its group that keeps
# inside the picture and clear of every frame and earlier label, else the
# place with the least overlap.
def overlap(first, second):
    common = first & second
    return 0.0 if common.empty() else common.area()

labels = []
for (name, box), area in zip(groups, frames):
    size = pya.DVector(len(name) * character + 2 * padding, text_height + 2 * padding)
    left, middle, right = area.left - size.x - gap, area.center().x - size.x / 2, area.right + gap
    below, centre, above = area.bottom - size.y - gap, area.center().y - size.y / 2, area.top + gap
    places = [(middle, above), (middle, below), (right, centre), (left, centre),
              (right, above), (left, above), (right, below), (left, below)]
    best = None
    for x, y in places:
        place = pya.DBox(x, y, x + size.x, y + size.y)
        cost = sum(overlap(place, other) for other in frames + labels)
        if not outline.contains(place.p1) or not outline.contains(place.p2):
            cost += place.area()
        if best is None or cost < best[0]:
            best = (cost, place)
        if cost == 0.0:
            break
    place = best[1]
    labels.append(place)
    view.active_cellview().cell.shapes(background).insert(place)
    marker(place)
    text = marker(pya.DText(name, pya.DTrans(place.left + padding, place.bottom + padding)))
    text.text_frame_enabled = False
    text.vertex_size = 0

view.save_image(png_file, pixels, height)
