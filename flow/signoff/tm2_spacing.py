# ==========================================================================
# tm2_spacing.py
# TopMetal2 spacing beside wide lines in a GDS
# ==========================================================================

import os
import sys

import pya

gds = os.environ.get("GDS", "")
top = os.environ.get("TOP", "")
name = f"tm2_spacing {top}"

# Rule
# A TopMetal2 line wider than 5 um keeps 5 um to any other TopMetal2 line
# that runs beside it for more than 50 um, straps and rings included.
wide_width = 5.0
spacing = 5.0
parallel_run = 50.0
search = 20.0
layer = (134, 0)

if not os.path.isfile(gds):
    print(f"FAIL {name}: {gds or 'GDS'} is missing")
    print("0 passed, 1 failed")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None or not cell.is_top():
    print(f"FAIL {name}: {gds} has no top cell {top}")
    print("0 passed, 1 failed")
    sys.exit(1)


def dbu(microns):
    return int(round(microns / layout.dbu))


# Lines
# The drawing layer of the whole hierarchy, merged, so that overlapping
# shapes count as one line.
index = layout.find_layer(*layer)
lines = pya.Region()
if index is not None:
    lines = pya.Region(cell.begin_shapes_rec(index))
lines.merge()
half = dbu(wide_width / 2)
wide = lines.sized(-half).sized(half) & lines

# Neighbours
# Pairs are searched out to 20 um so that the closest one is reported too.
# Shielding is off, because a wide line lies in both regions and would
# otherwise shield itself from a wide neighbour. A pair of wide lines is
# found from both sides and counted once.
pairs = lines.separation_check(wide, dbu(search), False, pya.Region.Euclidian, None, dbu(parallel_run) + 1, None, False)
found = {}
for pair in pairs.each():
    found[frozenset((str(pair.first), str(pair.second)))] = pair
distances = sorted(((pair.distance() * layout.dbu, pair) for pair in found.values()), key=lambda entry: entry[0])
close = [(distance, pair) for distance, pair in distances if distance < spacing]

figures = f"{lines.count()} TopMetal2 lines, {wide.count()} wider than {wide_width:g} um"
if distances:
    figures += f", closest neighbour of a wide line {distances[0][0]:.2f} um"
if close:
    places = "; ".join(f"{distance:.2f} um at ({pair.bbox().center().x * layout.dbu:.1f} {pair.bbox().center().y * layout.dbu:.1f})"
                       for distance, pair in close[:5])
    print(f"FAIL {name}: {figures}, {len(close)} runs over {parallel_run:g} um closer than {spacing:g} um: {places}")
    print("0 passed, 1 failed")
    sys.exit(1)
print(f"PASS {name}: {figures}, none closer than {spacing:g} um over a run of {parallel_run:g} um")
print("1 passed, 0 failed")
