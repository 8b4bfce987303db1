#!/usr/bin/env python3
"""The leaves that S-A1's flops joined, before and after: sinks, load, worst sink slew and latest arrival."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--before", nargs=2, required=True, metavar=("TYPICAL", "SLOW"))
parser.add_argument("--after", nargs=2, required=True, metavar=("TYPICAL", "SLOW"))
arguments = parser.parse_args()


def read(path):
    rows = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("leaf\t") or not line.strip():
            continue
        name, sinks, load, slew, latest = line.rstrip("\n").split("\t")
        rows[name] = (int(sinks), float(load), float(slew), float(latest))
    if not rows:
        sys.exit(f"joined_leaves: no leaf in {path}")
    return rows


match = re.search(r"staging flop joins (\S+), active flop joins (\S+)", open(arguments.plan).read())
if not match:
    sys.exit(f"joined_leaves: the plan {arguments.plan} names no joined leaves")
tables = [read(path) for path in arguments.before + arguments.after]
print(f"{'leaf':56} {'sinks':>11} {'load tt pF':>17} {'slew tt ns':>15} {'latest ss ns':>15}")
for leaf in match.groups():
    for table in tables:
        if leaf not in table:
            sys.exit(f"joined_leaves: {leaf} missing from a leaf report")
    before_tt, before_ss, after_tt, after_ss = (table[leaf] for table in tables)
    print(f"{leaf:56} {before_tt[0]:>5} -> {after_tt[0]:<3} {before_tt[1]:.4f} -> {after_tt[1]:.4f} "
          f"{before_tt[2]:.4f} -> {after_tt[2]:.4f} {before_ss[3]:.4f} -> {after_ss[3]:.4f}")
    if after_tt[0] != before_tt[0] + 1:
        sys.exit(f"joined_leaves: {leaf} has {after_tt[0]} sinks, not one more than S's {before_tt[0]}")
