#!/usr/bin/env python3
"""Close-up of a metal-only patch against the layout before it, with the spare cells it uses by name
and an inset of the die, as an SVG and, with --png, as a PNG drawn by KLayout"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db

LAYERS = {"met1": (68, 20, "#1f5fd1"), "met2": (69, 20, "#d12f1f"), "met3": (70, 20, "#2f9e3a")}
INSET_WIDTH = 0.27
NAME_SIZE = 11
CAPTION_SIZE = 13
# KLayout's sans stroke font is wider than a browser's sans-serif, so labels are spaced for it.
CHARACTER_WIDTH = 0.9

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS before the patch")
parser.add_argument("--after", required=True, help="GDS with the patch")
parser.add_argument("--def", dest="def_file", required=True, help="DEF with the patch, for the spare cells and the die")
parser.add_argument("--map", required=True, help="the patch plan, whose spare cells are marked")
parser.add_argument("--top", default="morlaix")
parser.add_argument("--margin", type=float, default=25.0, help="um around the spare cells used")
parser.add_argument("--width", type=int, default=1400, help="picture width, pixels")
parser.add_argument("--png", help="the same picture as a PNG, drawn by KLayout")
parser.add_argument("--klayout", default="klayout", help="KLayout with its layout view, for --png")
parser.add_argument("out")
arguments = parser.parse_args()

# spare cells of the plan, their places and the die
plan = open(arguments.map).read()
cells = re.findall(r"^(spare_g\d+_\w+)\s+spare_g\d+\s", plan, re.M)
if not cells:
    sys.exit(f"patch_picture: no spare cells in {arguments.map}")
def_text = open(arguments.def_file).read()
places = {}
for match in re.finditer(r"^\s+- (spare_g\d+_\w+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", def_text, re.M):
    places[match.group(1)] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
missing = [cell for cell in cells if cell not in places]
if missing:
    sys.exit(f"patch_picture: {', '.join(missing)} not in {arguments.def_file}")
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M)
if not die_match:
    sys.exit(f"patch_picture: no rectangular DIEAREA in {arguments.def_file}")
die = db.DBox(*(int(value) / 1000 for value in die_match.groups()))
xs = [places[cell][0] for cell in cells]
ys = [places[cell][1] for cell in cells]
box = db.DBox(min(xs) - arguments.margin, min(ys) - arguments.margin, max(xs) + arguments.margin, max(ys) + arguments.margin)


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"patch_picture: no cell {arguments.top} in {path}")
    return layout, top


def region(layout, top, layer):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    clip = db.Region(box.to_itype(layout.dbu))
    shapes = db.Region(top.begin_shapes_rec_touching(index, box)) & clip
    return shapes.merged()


# wiring added and removed
before_layout, before_top = read(arguments.before)
after_layout, after_top = read(arguments.after)
dbu = after_layout.dbu
if before_layout.dbu != dbu:
    sys.exit(f"patch_picture: {arguments.before} and {arguments.after} have different database units")
changes = {}
counts = []
for name, (layer, datatype, colour) in LAYERS.items():
    before = region(before_layout, before_top, (layer, datatype))
    after = region(after_layout, after_top, (layer, datatype))
    changes[name] = (after - before, before - after)
    counts.append(f"{name}: {changes[name][0].count()} added, {changes[name][1].count()} removed")
macros = [instance.dbbox() for instance in after_top.each_inst() if instance.cell.name.startswith("sky130_sram_")]
del before_layout, after_layout
legend = "; ".join(counts)

scale = arguments.width / box.width()
height = int(box.height() * scale)
pixel = 1 / scale


# Everything below is placed in um. Each item is (style, kind, shape): a region, a box, a line as an
# edge, or a text as (string, x, y, size in pixels) with y at its baseline.
items = []
styles = {
    "removed_met1": ("#1f5fd1", "dashed"), "removed_met2": ("#d12f1f", "dashed"), "removed_met3": ("#2f9e3a", "dashed"),
    "added_met1": ("#1f5fd1", "fill"), "added_met2": ("#d12f1f", "fill"), "added_met3": ("#2f9e3a", "fill"),
    "marker": ("#000000", "frame"), "leader": ("#808080", "line"), "text": ("#000000", "text"),
    "inset": ("#ffffff", "fill"), "inset_macro": ("#d8d8d8", "fill"), "inset_frame": ("#000000", "frame"),
    "inset_box": ("#c00000", "frame"), "inset_text": ("#000000", "text"),
}
for name in LAYERS:
    added, removed = changes[name]
    items.append((f"removed_{name}", "region", removed))
    items.append((f"added_{name}", "region", added))

caption = [f"x {box.left:.0f} to {box.right:.0f} um, y {box.bottom:.0f} to {box.top:.0f} um. "
           f"Filled: added, dashed: removed. Blue met1, red met2, green met3.", legend]
caption_top = box.bottom + (len(caption) * (CAPTION_SIZE + 4) + 8) * pixel
for line, text in enumerate(reversed(caption)):
    items.append(("text", "text", (text, box.left + 8 * pixel, box.bottom + (10 + line * (CAPTION_SIZE + 4)) * pixel,
                                   CAPTION_SIZE)))

# The inset goes into the corner of the close-up that the patch's wiring and cells touch least.
inset_width = box.width() * INSET_WIDTH
inset_scale = inset_width / die.width()
inset_height = die.height() * inset_scale
gap = 12 * pixel
corners = []
for left in (True, False):
    for low in (True, False):
        x = box.left + gap if left else box.right - gap - inset_width
        y = caption_top + gap if low else box.top - 2 * gap - inset_height - NAME_SIZE * pixel
        frame = db.DBox(x, y, x + inset_width, y + inset_height).enlarged(gap, gap)
        touched = sum(shapes.interacting(db.Region(frame.to_itype(dbu))).count()
                      for pair in changes.values() for shapes in pair)
        touched += sum(1 for cell in cells if frame.contains(db.DPoint(*places[cell])))
        corners.append((touched, not low, not left, db.DBox(x, y, x + inset_width, y + inset_height)))
inset = min(corners, key=lambda corner: corner[:3])[3]


def to_inset(shape):
    return db.DBox(inset.left + (shape.left - die.left) * inset_scale, inset.bottom + (shape.bottom - die.bottom) * inset_scale,
                   inset.left + (shape.right - die.left) * inset_scale, inset.bottom + (shape.top - die.bottom) * inset_scale)


# Names beside their cells, top cells first. A name that would cover another, the inset or the
# caption moves up or down in steps of a line and gets a leader to its cell.
marker = 4 * pixel
taken = [db.DBox(inset.left, inset.bottom, inset.right, inset.top + (NAME_SIZE + 6) * pixel).enlarged(gap / 2, gap / 2),
         db.DBox(box.left, box.bottom, box.right, caption_top)]
taken += [db.DBox(x - marker, y - marker, x + marker, y + marker) for x, y in places.values()]
line_height = (NAME_SIZE + 3) * pixel


def label_places(x, y, width):
    for step in range(40):
        for sign in (1, -1) if step else (1,):
            for side in (1, -1):
                left = x + 1.5 * marker if side > 0 else x - 1.5 * marker - width
                baseline = y + 1.5 * marker + sign * step * line_height
                yield step, left, baseline, db.DBox(left, baseline - 3 * pixel, left + width, baseline + NAME_SIZE * pixel)


for cell in sorted(cells, key=lambda cell: (-places[cell][1], places[cell][0])):
    x, y = places[cell]
    width = len(cell) * NAME_SIZE * CHARACTER_WIDTH * pixel
    chosen = next((place for place in label_places(x, y, width) if box.contains(place[3].p1) and box.contains(place[3].p2)
                   and not any(place[3].overlaps(other) for other in taken)), None)
    if not chosen:
        sys.exit(f"patch_picture: no room for the name of {cell}")
    step, left, baseline, label = chosen
    taken.append(label)
    items.append(("text", "text", (cell, left, baseline, NAME_SIZE)))
    if step:
        end_x = left if left > x else left + width
        items.append(("leader", "line", db.DEdge(x, y, end_x, baseline + NAME_SIZE / 2 * pixel)))
for cell in cells:
    x, y = places[cell]
    items.append(("marker", "box", db.DBox(x - marker, y - marker, x + marker, y + marker)))

items.append(("inset", "box", inset))
for macro in macros:
    items.append(("inset_macro", "box", to_inset(macro)))
items.append(("inset_frame", "box", inset))
items.append(("inset_box", "box", to_inset(box)))
items.append(("inset_text", "text", (f"die, {die.width():.0f} x {die.height():.0f} um", inset.left,
                                     inset.top + 4 * pixel, NAME_SIZE)))


# SVG, in the order of the items
def px(x):
    return f"{(x - box.left) * scale:.1f}"


def py(y):
    return f"{(box.top - y) * scale:.1f}"


body = []
for style, kind, shape in items:
    colour, how = styles[style]
    if kind == "region":
        look = (f'fill="none" stroke="{colour}" stroke-width="1.5" stroke-dasharray="3,2"' if how == "dashed"
                else f'fill="{colour}" fill-opacity="0.8" stroke="none"')
        for polygon in shape.each():
            hull = " ".join(f"{px(p.x * dbu)},{py(p.y * dbu)}" for p in polygon.each_point_hull())
            body.append(f'<polygon points="{hull}" {look}/>')
    elif kind == "box":
        look = f'fill="{colour}" stroke="none"' if how == "fill" else \
            f'fill="none" stroke="{colour}" stroke-width="{2 if style == "inset_box" else 1.5}"'
        body.append(f'<rect x="{px(shape.left)}" y="{py(shape.top)}" width="{shape.width() * scale:.1f}" '
                    f'height="{shape.height() * scale:.1f}" {look}/>')
    elif kind == "line":
        body.append(f'<line x1="{px(shape.x1)}" y1="{py(shape.y1)}" x2="{px(shape.x2)}" y2="{py(shape.y2)}" '
                    f'stroke="{colour}" stroke-width="1"/>')
    else:
        text, x, y, size = shape
        body.append(f'<text x="{px(x)}" y="{py(y)}" font-size="{size}" font-family="sans-serif">{text}</text>')
with open(arguments.out, "w") as out:
    out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height}">\n')
    out.write('<rect width="100%" height="100%" fill="white"/>\n')
    out.write("\n".join(body) + "\n</svg>\n")
print(f"patch_picture: {arguments.out}, {legend}; inset at x {inset.left:.0f}, y {inset.bottom:.0f} um")

if not arguments.png:
    sys.exit(0)

# PNG: the same items as a layout of their own, a layer for each style in the order of first use,
# drawn by the klayout program, since the view of the klayout module draws no text.
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
layers = {}
for style, kind, shape in items:
    if style not in layers:
        layers[style] = picture.layer(len(layers) + 1, 0)
    shapes = canvas.shapes(layers[style])
    if kind == "text":
        text, x, y, size = shape
        shapes.insert(db.DText(text, db.DTrans(db.DVector(x, y)), size * pixel, 2))
    else:
        shapes.insert(shape)
drawing_order = [f"{number + 1}/0 {styles[style][0]} {styles[style][1]}" for number, style in enumerate(layers)]

with tempfile.TemporaryDirectory() as folder:
    drawing = os.path.join(folder, "picture.gds")
    picture.write(drawing)
    command = [arguments.klayout, "-zz", "-r", os.path.join(os.path.dirname(os.path.abspath(__file__)), "draw_picture.py"),
               "-rd", f"layout={drawing}", "-rd", f"styles={';'.join(drawing_order)}", "-rd", f"png={arguments.png}",
               "-rd", f"box={box.left},{box.bottom},{box.right},{box.top}", "-rd", f"size={arguments.width},{height}"]
    result = subprocess.run(command, env=dict(os.environ, QT_QPA_PLATFORM="offscreen"), capture_output=True, text=True)
    if result.returncode != 0 or "draw_picture: " not in result.stdout:
        sys.exit(f"patch_picture: {arguments.klayout} did not draw {arguments.png}: "
                 f"{(result.stdout + result.stderr).strip()[-400:]}")
print(result.stdout.strip())
