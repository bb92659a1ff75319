# Picture of the ECO's changes, run by klayout -zz -r with -rd gds_file,
# def_file, insts_file, nets_file, png_file and platform_dir
#
# The routing layers of the ECO's GDS are drawn dim, and the new cells and
# the wires of the nets that the ECO routed again are drawn on top of them,
# each from the ECO's DEF.
import re
import sys

import pya


def fail(message):
    # klayout returns 0 for sys.exit with a message, so the code is given.
    print(message, file=sys.stderr)
    sys.exit(1)


names = ("gds_file", "def_file", "insts_file", "nets_file", "png_file", "platform_dir")
missing = [name for name in names if name not in globals()]
if missing:
    fail(f"eco_picture: no value for {', '.join(missing)}")

try:
    new_insts = set(open(insts_file).read().split())
    changed_nets = set(open(nets_file).read().split())
    def_text = open(def_file).read()
except OSError as error:
    fail(f"eco_picture: {error}")
if not new_insts or not changed_nets:
    fail("eco_picture: no new cell or changed net listed")

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
if not units:
    fail("eco_picture: no UNITS in the DEF")
dbu = float(units.group(1))

# New cells, from COMPONENTS
components = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    name = match.group(1).replace("\\", "")
    if name in new_insts or match.group(1) in new_insts:
        cells.append((float(match.group(3)) / dbu, float(match.group(4)) / dbu))
if len(cells) != len(new_insts):
    fail(f"eco_picture: {len(cells)} of {len(new_insts)} new cells found in the DEF")

# Wires of the changed nets, as their segment end points
nets = def_text[def_text.index("\nNETS"):def_text.index("END NETS")]
segments = []
for block in nets.split(";"):
    header = re.match(r"\s*-\s+(\S+)", block)
    if not header:
        continue
    if header.group(1) not in changed_nets and header.group(1).replace("\\", "") not in changed_nets:
        continue
    for path in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=NEW|$)", block, re.S):
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.group(2)):
            px = previous[0] if x == "*" else float(x) / dbu
            py = previous[1] if y == "*" else float(y) / dbu
            previous = (px, py)
            points.append(previous)
        segments.extend(zip(points, points[1:]))

view = pya.LayoutView()
index = view.load_layout(gds_file, False)
view.load_layer_props(f"{platform_dir}/KLayout/asap7.lyp")
shown = {20, 30, 40, 50, 60, 70}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

layout = view.cellview(index).layout()
top = view.cellview(index).cell
marks = {
    "wires": (layout.layer(1000, 0), 0x00c0ff, []),
    "cells": (layout.layer(1001, 0), 0xff3030, []),
}
for (x1, y1), (x2, y2) in segments:
    box = pya.DBox(min(x1, x2) - 0.1, min(y1, y2) - 0.1, max(x1, x2) + 0.1, max(y1, y2) + 0.1)
    top.shapes(marks["wires"][0]).insert(box)
for x, y in cells:
    top.shapes(marks["cells"][0]).insert(pya.DBox(x - 0.6, y - 0.6, x + 1.8, y + 1.4))
for name, (layer_index, color, _) in marks.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print(f"eco_picture: {len(cells)} new cells and {len(segments)} wire segments of {len(changed_nets)} nets, wrote {png_file}")
