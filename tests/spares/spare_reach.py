#!/usr/bin/env python3
"""Distance from every register of a layout to the nearest spare group's centre."""

# A register is a flop or latch (not a clock gate, not a spare). Centres are those of the placed
# outlines, and a group's centre is the midpoint of its cells' extreme centres in x and y, as in the
# spare map. Exit status 1 means a register beyond --limit, 2 an unreadable layout or LEF, or one
# with no register or no spare group.
import argparse
import math
import re
import sys
from pathlib import Path

REGISTER_MASTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w*|dl[xr]\w*|lpflow_inputisolatch)_\d+$")
SPARE_NAME = re.compile(r"^spare_")
SPARE_GROUP = re.compile(r"^(spare_g\d+)_")
PLACEMENT = ("PLACED", "FIXED", "COVER")
QUARTER_TURNS = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | QUARTER_TURNS
FARTHEST_SHOWN = 10


class InputError(Exception):
    pass


def read_lefs(paths):
    """master -> (width, height) in um"""
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"LEF {path}: {error.strerror}")
        found = 0
        macro = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
            elif macro and words[:1] == ["SIZE"]:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"LEF {path}: SIZE of {macro} not understood: {line.strip()}")
                found += 1
        if not found:
            raise InputError(f"LEF {path}: no MACRO with a SIZE")
    return sizes


def read_components(path):
    """DEF units per um, and [(name, master, x, y, orientation)] in DEF units, None for unplaced"""
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"DEF {path}: {error.strerror}")
    scale = None
    declared = None
    text = []
    with stream:
        for line in stream:
            if declared is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            raise InputError(f"DEF {path}: no complete COMPONENTS section")
    if not scale:
        raise InputError(f"DEF {path}: no UNITS DISTANCE MICRONS ahead of its COMPONENTS")
    components = []
    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component not understood: {statement.strip()[:120]}")
        place = None
        for index, word in enumerate(words):
            if word in PLACEMENT and words[index - 1] == "+":
                try:
                    x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise InputError(f"DEF {path}: placement not understood: {statement.strip()[:120]}")
                if orientation not in ORIENTATIONS:
                    raise InputError(f"DEF {path}: orientation {orientation} of {words[1]}")
                place = (x, y, orientation)
        components.append((words[1], words[2], place))
    if len(components) != declared:
        raise InputError(f"DEF {path}: {len(components)} components read, its header declares {declared}")
    return scale, components


def centre(name, master, place, scale, sizes):
    if master not in sizes:
        raise InputError(f"no LEF for {master} ({name})")
    if place is None:
        raise InputError(f"{name} ({master}) is not placed")
    x, y, orientation = place
    width, height = sizes[master]
    if orientation in QUARTER_TURNS:
        width, height = height, width
    return x / scale + width / 2, y / scale + height / 2


def measure(def_path, lef_paths):
    sizes = read_lefs(lef_paths)
    scale, components = read_components(def_path)
    if not components:
        raise InputError(f"DEF {def_path}: no components")
    unknown = sorted({master for _, master, _ in components if master not in sizes})
    if unknown:
        raise InputError(f"DEF {def_path}: no LEF for {len(unknown)} masters: {', '.join(unknown[:5])}")

    registers = []
    members = {}
    for name, master, place in components:
        group = SPARE_GROUP.match(name)
        if group:
            members.setdefault(group.group(1), []).append(centre(name, master, place, scale, sizes))
        if REGISTER_MASTER.match(master) and not SPARE_NAME.match(name):
            registers.append((name, master, *centre(name, master, place, scale, sizes)))
    if not registers:
        raise InputError(f"DEF {def_path}: no registers")
    if not members:
        raise InputError(f"DEF {def_path}: no spare groups (cells named spare_gNN_*)")

    groups = []
    for group, points in sorted(members.items()):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        groups.append((group, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, len(points)))

    rows = []
    for name, master, x, y in registers:
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, gx, gy, _ in groups)
        rows.append((distance, name, master, x, y, group))
    rows.sort(key=lambda row: (-row[0], row[1]))
    return rows, groups


def row_text(row):
    distance, name, master, x, y, group = row
    return f"{distance:8.1f}  {name}  {master.replace('sky130_fd_sc_hd__', '')}  ({x:.1f}, {y:.1f})  {group}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout_def", required=True, help="final layout DEF")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="cell and macro LEF, repeated")
    parser.add_argument("--limit", type=float, help="fail when a register lies farther than this, um")
    parser.add_argument("--tsv", help="write every register's distance to this file")
    args = parser.parse_args()

    try:
        rows, groups = measure(args.layout_def, args.lef)
    except InputError as error:
        print(f"spare reach: FAIL: {error}")
        return 2

    sizes = sorted({count for *_, count in groups})
    print(f"spare reach: {args.layout_def}")
    print(f"registers: {len(rows)}")
    print(f"spare groups: {len(groups)} ({' or '.join(str(size) for size in sizes)} cells each, tie included)")
    for reach in (300, 500):
        print(f"beyond {reach} um: {sum(row[0] > reach for row in rows)}")
    print(f"farthest: {rows[0][0]:.1f} um, {rows[0][1]} (nearest group {rows[0][5]})")
    print(f"{min(FARTHEST_SHOWN, len(rows))} farthest (um, register, master, centre, nearest group):")
    for row in rows[:FARTHEST_SHOWN]:
        print("  " + row_text(row))

    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("register\tmaster\tx_um\ty_um\tdistance_um\tgroup\n")
            for distance, name, master, x, y, group in rows:
                stream.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{distance:.3f}\t{group}\n")

    if args.limit is not None:
        beyond = [row for row in rows if row[0] > args.limit]
        if beyond:
            print(f"spare reach: FAIL: {len(beyond)} of {len(rows)} registers beyond {args.limit:g} um, "
                  f"farthest {beyond[0][1]} at {beyond[0][0]:.1f} um")
            for row in beyond[:FARTHEST_SHOWN]:
                print("  beyond: " + row_text(row))
            return 1
        print(f"spare reach: PASS: every register within {args.limit:g} um of a spare group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
