#!/usr/bin/env python3
"""Cells that the ECO adds, removes, moves or resizes against the base layout"""
import argparse
import sys

from layout_files import PHYSICAL_MASTER, FormatError, read_components

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--limit", type=int, default=250)
parser.add_argument("--list", help="file for every changed cell, one a line")
parser.add_argument("--removed", choices=("report", "fail"), default="report",
                    help="fail: any removed cell, logic or physical, fails the check")
args = parser.parse_args()

try:
    base = read_components(args.base_def)
    eco = read_components(args.eco_def)
except (FormatError, OSError) as error:
    print(f"eco-count: {error}")
    sys.exit(1)

# changes by kind, each cell once
changes = []
for name, (master, *place) in eco.items():
    if name not in base:
        changes.append(("added", name, master))
        continue
    base_master, *base_place = base[name]
    if master != base_master:
        changes.append(("resized", name, f"{base_master} -> {master}"))
    elif place[:3] != base_place[:3]:
        changes.append(("moved", name, master))
for name, (master, *place) in base.items():
    if name not in eco:
        changes.append(("removed", name, master))

counts = {}
for kind, name, master in changes:
    group = "physical" if PHYSICAL_MASTER.search(master.split(" -> ")[-1]) else "logic"
    counts[group, kind] = counts.get((group, kind), 0) + 1

if args.list:
    with open(args.list, "w") as stream:
        for kind, name, master in sorted(changes):
            stream.write(f"{kind} {name} {master}\n")

# Fill, decap and tap cells carry no logic and no connection but the supplies, so the ECO may
# take them out and put new ones in to make room without counting them.
kinds = ("added", "removed", "moved", "resized")
print(f"eco-count: base {args.base_def}, {len(base)} cells; ECO {args.eco_def}, {len(eco)} cells")
for group in ("logic", "physical"):
    print(f"eco-count: {group:8} " + ", ".join(f"{kind} {counts.get((group, kind), 0)}" for kind in kinds))
total = sum(counts.get(("logic", kind), 0) for kind in ("added", "moved", "resized"))
if args.removed == "report":
    print("eco-count: rule: logic cells added, moved or resized count against the limit, as the statement of "
          "work says; removed cells are counted and reported; fill, decap and tap cells are physical only")
    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"eco-count: {total} logic cells changed, limit {args.limit}: {verdict}")
else:
    removed = sum(counts.get((group, "removed"), 0) for group in ("logic", "physical"))
    print("eco-count: rule: logic cells added, moved or resized count against the limit; a removed cell of "
          "either group fails; fill, decap and tap cells are physical only")
    verdict = "PASS" if total <= args.limit and not removed else "FAIL"
    print(f"eco-count: {total} logic cells changed, limit {args.limit}, {removed} cells removed, "
          f"none allowed: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
