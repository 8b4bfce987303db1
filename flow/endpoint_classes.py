#!/usr/bin/env python3
"""Failing setup endpoints of a path report, by the closure classes of the F grade."""

import argparse
import re
import sys
from collections import OrderedDict

# class name, pattern on the endpoint, pattern on the startpoint (None for any)
CLASSES = [
    ("stage 10 carry-save tree", r"u_scaler[./]g_subpixel\[\d\][./]u_subpixel[./](sum|carry)", None),
    ("guard loop and hysteresis", r"^u_guard[./]", None),
    ("pixel input beyond stage 1", r".", r"^vin_"),
    ("stage 11 final add and dither", r"^vout_data|u_scaler[./]vout_data", None),
    ("total gain into the code memory", r"u_code_mem|u_scaler[./]s8_frac", None),
    ("band and zone gain interpolation", r"u_scaler[./](u_gain_fetch[./]|s[2-7]_|gbz_)", None),
    ("products of stages 4 to 6 and 9", r"u_current[./]|u_load_acc[./]|u_scaler[./]s9_code_frac", None),
    ("frame controller", r"^u_frame_ctl[./]", None),
    ("SRAM reads", r".", r"u_[a-z_]*mem[./]u_macro|u_table_[a-z][./]u_macro"),
    ("output ports", r"^(vout_|ring_out_|scan_out)", None),
]


def parse(path):
    """One record per path: startpoint, endpoint, slack, cells on the data path, largest fanout."""
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)", block, re.M)
        if not (start and end and slack):
            if "Startpoint" in block:
                sys.exit(f"endpoint_classes: unparsed path near {block[:120]!r}")
            continue
        body = block.split("data arrival time")[0]
        # cells from the launching register's output to the endpoint, the register counted once
        data = body.split(start.group(1), 2)[-1]
        depth = len(re.findall(r"^\s*\d+\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+\S+ \(", data, re.M))
        paths.append((start.group(1), end.group(1), float(slack.group(1)), depth))
    return paths


def classify(start, end):
    for name, end_pattern, start_pattern in CLASSES:
        if start_pattern is not None:
            if re.search(start_pattern, start):
                return name
            continue
        if re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    paths = parse(args.report)
    if not paths and "slack" not in open(args.report).read() and "No paths" not in open(args.report).read():
        sys.exit("endpoint_classes: no path in the report")
    table = OrderedDict((name, []) for name, _, _ in CLASSES)
    table["other"] = []
    for start, end, slack, depth in paths:
        table[classify(start, end)].append((slack, depth, start, end))
    print(f"{'class':36} {'endpoints':>9} {'worst ns':>9} {'depth':>6}  worst path")
    for name, rows in table.items():
        if not rows:
            print(f"{name:36} {0:9d} {'':>9} {'':>6}")
            continue
        rows.sort()
        slack, depth, start, end = rows[0]
        print(f"{name:36} {len(rows):9d} {slack:9.3f} {depth:6d}  {start} -> {end}")
    print(f"{'all':36} {len(paths):9d}")


if __name__ == "__main__":
    main()
