#!/usr/bin/env python3
"""Floorplan targets of the specification that the sign-off command does not judge.

The starting utilization and the outline's aspect ratio are the base's unless --utilization and
--aspect-ratio give another level's.
"""
import argparse
import re
import sys
from pathlib import Path

START_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.005
# A corner pin lies on the south or west edge within the width of the west channel.
CORNER_REACH_UM = 50.0

# physical-only cells, left out of the utilization
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"}


def figure(text):
    """a positive number, or a quotient such as 3361.56/1417.0"""
    try:
        parts = [float(part) for part in text.split("/")]
        value = parts[0] / parts[1] if len(parts) == 2 else parts[0] if len(parts) == 1 else None
    except (ValueError, ZeroDivisionError):
        value = None
    if value is None or not value > 0:
        raise argparse.ArgumentTypeError(f"{text!r} is not a positive number or quotient")
    return value


def fraction(text):
    """a figure of at most 1, so that 54 for 54% is refused"""
    value = figure(text)
    if value > 1:
        raise argparse.ArgumentTypeError(f"{text!r} is not a fraction of at most 1")
    return value


parser = argparse.ArgumentParser()
parser.add_argument("--floorplan-def", required=True)
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--lef", action="append", default=[])
# the level's figures, the base's by default
parser.add_argument("--utilization", type=fraction, default=START_UTILIZATION,
                    help=f"starting utilization as a fraction (default {START_UTILIZATION})")
parser.add_argument("--aspect-ratio", type=figure, default=ASPECT_RATIO,
                    help=f"width over height, a number or W/H (default {ASPECT_RATIO})")
args = parser.parse_args()

results = []


def judge(name, passed, text):
    results.append((name, passed, text))


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def section(text, keyword):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (keyword, keyword), text, re.S | re.M)
    return match.group(1) if match else ""


def orient(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # core: the box around every row
    core = None
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        box = [x, y, x + count_x * step_x, y + max(count_y * step_y, 1)]
        core = box if core is None else [min(core[0], box[0]), min(core[1], box[1]),
                                         max(core[2], box[2]), max(core[3], box[3])]

    components = [statement.split()[1:3] for statement in section(text, "COMPONENTS").split(";")
                  if statement.strip().startswith("-")]

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        box = None
        if shape and place:
            corners = [orient(place.group(3), int(shape.group(1 + 2 * i)), int(shape.group(2 + 2 * i))) for i in (0, 1)]
            x, y = int(place.group(1)), int(place.group(2))
            xs = [x + dx for dx, _ in corners]
            ys = [y + dy for _, dy in corners]
            box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
        pins[words[1]] = {"use": use.group(1) if use else "SIGNAL", "box": box}
    return {"scale": scale, "die": die, "core": core, "components": components, "pins": pins}


masters = read_lef(args.lef)

# starting utilization: cells and macros of the floorplan over the core
floorplan = read_def(args.floorplan_def)
if floorplan["core"] is None:
    judge("utilization", False, f"{args.floorplan_def} has no rows")
else:
    unknown = sorted({master for _, master in floorplan["components"] if master not in masters})
    if unknown:
        judge("utilization", False, f"no LEF for {', '.join(unknown[:5])}")
    else:
        cell_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                        for _, master in floorplan["components"]
                        if masters[master]["class"] not in PHYSICAL_CLASSES)
        x0, y0, x1, y1 = (value / floorplan["scale"] for value in floorplan["core"])
        utilization = cell_area / ((x1 - x0) * (y1 - y0))
        judge("utilization", abs(utilization - args.utilization) <= UTILIZATION_TOLERANCE + 1e-9,
              f"{100 * utilization:.1f}% at the start, target {100 * args.utilization:.4g}% "
              f"within {100 * UTILIZATION_TOLERANCE:.0f} point")

# outline, long east-west
layout = read_def(args.layout_def)
die_x0, die_y0, die_x1, die_y1 = layout["die"]
width = die_x1 - die_x0
height = die_y1 - die_y0
ratio = width / height
judge("outline", abs(ratio / args.aspect_ratio - 1) <= ASPECT_TOLERANCE,
      f"{width:.2f} x {height:.2f} um, {ratio:.4f}:1 east-west, target {args.aspect_ratio:.5g}:1 "
      f"within {100 * ASPECT_TOLERANCE:.1f}%")


# pin sides
def edges(box):
    x0, y0, x1, y1 = box
    tolerance = 0.001
    found = set()
    if x0 <= die_x0 + tolerance:
        found.add("west")
    if x1 >= die_x1 - tolerance:
        found.add("east")
    if y0 <= die_y0 + tolerance:
        found.add("south")
    if y1 >= die_y1 - tolerance:
        found.add("north")
    return found


def at_southwest_corner(box):
    x0, y0, x1, y1 = box
    on_south = "south" in edges(box) and x1 - die_x0 <= CORNER_REACH_UM
    on_west = "west" in edges(box) and y1 - die_y0 <= CORNER_REACH_UM
    return on_south or on_west


rules = [
    ("vin_* on the west edge", lambda name: name.startswith("vin_"), lambda at: "west" in edges(at)),
    ("vout_* on the east edge", lambda name: name.startswith("vout_"), lambda at: "east" in edges(at)),
    ("clocks and pix_rst_n at the southwest corner",
     lambda name: name in ("pix_clk", "ring_clk", "pix_rst_n"), at_southwest_corner),
    ("ring, test and scan on the south edge",
     lambda name: re.match(r"(ring_|scan_|test_mode)", name) and name != "ring_clk",
     lambda at: "south" in edges(at)),
]
signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
ruled = set()
for label, selects, holds in rules:
    members = sorted(name for name in signal_pins if selects(name))
    ruled.update(members)
    wrong = [name for name in members if signal_pins[name]["box"] is None or not holds(signal_pins[name]["box"])]
    if not members:
        judge(f"pins: {label}", False, "no such pins")
    elif wrong:
        judge(f"pins: {label}", False, f"{len(wrong)} of {len(members)} elsewhere: {', '.join(wrong[:5])}")
    else:
        judge(f"pins: {label}", True, f"{len(members)} pins")
unruled = sorted(set(signal_pins) - ruled)
if unruled:
    judge("pins: every pin has a side", False, f"no rule for {', '.join(unruled[:5])}")

for name, passed, text in results:
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
failed = sum(not passed for _, passed, _ in results)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
