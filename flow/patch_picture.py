#!/usr/bin/env python3
"""Close-up of a metal-only patch: the wiring it adds and removes on met1 to met3, against the layout
before it, and the spare cells it uses, as an SVG picture."""

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"met1": (68, 20, "#1f5fd1"), "met2": (69, 20, "#d12f1f"), "met3": (70, 20, "#2f9e3a")}

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS before the patch")
parser.add_argument("--after", required=True, help="GDS with the patch")
parser.add_argument("--def", dest="def_file", required=True, help="DEF with the patch, for the spare cells")
parser.add_argument("--map", required=True, help="the patch plan, whose spare cells are marked")
parser.add_argument("--top", default="morlaix")
parser.add_argument("--margin", type=float, default=25.0, help="um around the spare cells used")
parser.add_argument("--width", type=int, default=1400, help="picture width, pixels")
parser.add_argument("out")
arguments = parser.parse_args()

# spare cells of the plan and their places
plan = open(arguments.map).read()
cells = re.findall(r"^(spare_g\d+_\w+)\s+spare_g\d+\s", plan, re.M)
if not cells:
    sys.exit(f"patch_picture: no spare cells in {arguments.map}")
places = {}
for match in re.finditer(r"^\s+- (spare_g\d+_\w+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", open(arguments.def_file).read(), re.M):
    places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
missing = [cell for cell in cells if cell not in places]
if missing:
    sys.exit(f"patch_picture: {', '.join(missing)} not in {arguments.def_file}")
xs = [places[cell][0] for cell in cells]
ys = [places[cell][1] for cell in cells]
box = db.DBox(min(xs) - arguments.margin, min(ys) - arguments.margin, max(xs) + arguments.margin, max(ys) + arguments.margin)


def region(path, layer):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"patch_picture: no cell {arguments.top} in {path}")
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region(), layout.dbu
    clip = db.Region(box.to_itype(layout.dbu))
    shapes = db.Region(top.begin_shapes_rec_touching(index, box)) & clip
    return shapes.merged(), layout.dbu


scale = arguments.width / box.width()
height = int(box.height() * scale)


def point(x, y, dbu):
    return f"{(x * dbu - box.left) * scale:.1f},{(box.top - y * dbu) * scale:.1f}"


body = []
counts = []
for name, (layer, datatype, colour) in LAYERS.items():
    before, dbu = region(arguments.before, (layer, datatype))
    after, _ = region(arguments.after, (layer, datatype))
    added = after - before
    removed = before - after
    counts.append(f"{name}: {added.count()} added, {removed.count()} removed")
    for polygons, style in ((removed, f'fill="none" stroke="{colour}" stroke-width="1.5" stroke-dasharray="3,2"'),
                            (added, f'fill="{colour}" fill-opacity="0.8" stroke="none"')):
        for polygon in polygons.each():
            hull = " ".join(point(p.x, p.y, dbu) for p in polygon.each_point_hull())
            body.append(f'<polygon points="{hull}" {style}/>')
for cell in cells:
    x, y = places[cell]
    px, py = (x - box.left) * scale, (box.top - y) * scale
    body.append(f'<rect x="{px - 4:.1f}" y="{py - 4:.1f}" width="8" height="8" fill="none" stroke="black" stroke-width="1.5"/>')
    body.append(f'<text x="{px + 6:.1f}" y="{py - 6:.1f}" font-size="11" font-family="sans-serif">{cell}</text>')
legend = "; ".join(counts)
body.append(f'<text x="8" y="{height - 10}" font-size="13" font-family="sans-serif">'
            f"x {box.left:.0f} to {box.right:.0f} um, y {box.bottom:.0f} to {box.top:.0f} um. "
            f"Filled: added, dashed: removed. Blue met1, red met2, green met3. {legend}</text>")
with open(arguments.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height}">\n')
    out.write('<rect width="100%" height="100%" fill="white"/>\n')
    out.write("\n".join(body) + "\n</svg>\n")
print(f"patch_picture: {arguments.out}, {legend}")
