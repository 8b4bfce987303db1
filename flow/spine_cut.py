#!/usr/bin/env python3
"""Routed met1 and met3 wires across the spine between the macro rows, every 140 um along x."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", action="append", required=True, help="LEFs with the SRAMs' sizes")
parser.add_argument("--adjustment", action="append", required=True, metavar="LAYER=FRACTION",
                    help="the route stage's capacity adjustment of met1 and met3")
parser.add_argument("--step", type=float, default=140.0)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
adjustments = dict((item.split("=")[0], float(item.split("=")[1])) for item in args.adjustment)
if set(adjustments) != {"met1", "met3"}:
    sys.exit("spine_cut: give the adjustment of met1 and met3")

text = Path(args.layout).read_text()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# spine: above the south row (flipped) and below the north row
south_top, north_bottom = die[1], die[3]
macros = re.findall(r"- \S+ (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
for master, x, y, orientation in macros:
    if master not in sizes:
        continue
    bottom = float(y) / scale
    top = bottom + sizes[master][1]
    if orientation in ("FS", "S"):
        south_top = max(south_top, top)
    else:
        north_bottom = min(north_bottom, bottom)
if not south_top < north_bottom:
    sys.exit("spine_cut: no SRAM rows found")

# supply: tracks inside the spine, less the adjustment
supply = 0.0
for layer in ("met1", "met3"):
    track = re.search(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % layer, text)
    if not track:
        sys.exit(f"spine_cut: no {layer} tracks in the DEF")
    start, count, step = (int(value) for value in track.groups())
    inside = sum(1 for index in range(count) if south_top < (start + index * step) / scale < north_bottom)
    supply += inside * (1.0 - adjustments[layer])

# horizontal segments of the routed signal nets
nets = text[text.index("\nNETS "):text.index("END NETS")]
spans = []
for layer, points in re.findall(r"(?:ROUTED|NEW) (met[13]) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", nets):
    previous = None
    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
        if previous:
            x = previous[0] if x == "*" else float(x) / scale
            y = previous[1] if y == "*" else float(y) / scale
            if y == previous[1] and x != previous[0] and south_top < y < north_bottom:
                spans.append((min(x, previous[0]), max(x, previous[0])))
        else:
            x, y = float(x) / scale, float(y) / scale
        previous = (x, y)
if not spans:
    sys.exit("spine_cut: no routed met1 or met3 wire in the spine")

print(f"spine {north_bottom - south_top:.1f} um high, supply {supply:.0f} met1 and met3 tracks")
print("x_um\twires\tcut_pct")
worst = (0, 0)
position = args.step / 2
while position < die[2]:
    wires = sum(1 for left, right in spans if left < position < right)
    print(f"{position:.0f}\t{wires}\t{100.0 * wires / supply:.1f}")
    worst = max(worst, (wires, position))
    position += args.step
print(f"worst cut: {worst[0]} wires at x {worst[1]:.0f} um, {100.0 * worst[0] / supply:.1f}% of the supply")
