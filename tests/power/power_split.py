#!/usr/bin/env python3
"""Power of a sign-off run by part, and the estimate for the full raster; exits 1 on a missing input."""
import argparse
import csv
import json
import re
import sys
import tomllib

# raster of the specification: 960 x 1,080 active pairs in a frame of 1,040 x 1,111 clocks
ACTIVE_FRACTION = 960 * 1080 / (1040 * 1111)
LINE_CLOCKS = 1040


def edge_energy_pj(lib_text, pin):
    """Largest internal energy of one edge at a clock pin of an SRAM view, in pJ."""
    match = re.search(r"pin\(%s\)\s*\{(.*?)timing\(\)" % pin, lib_text, re.S)
    if not match:
        raise SystemExit(f"power_split: no pin {pin} in the SRAM view")
    values = [float(value) for value in re.findall(r'values\("([0-9.eE+-]+)"\)', match.group(1))]
    if not values:
        raise SystemExit(f"power_split: no internal power at {pin}")
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--lib", action="append", default=[], help="MASTER=LIBERTY of each SRAM view")
    parser.add_argument("--limits", required=True, help="the limits file, whose [power] macro_mw gives each SRAM's supply figure")
    parser.add_argument("--pixel-memories", default=r"u_current\.u_table_|u_scaler\.u_code_mem",
                        help="instances whose ports are clocked for every pair of the raster once RUN is high")
    parser.add_argument("--pair-memories", default=r"u_current\.u_table_",
                        help="instances whose ports are clocked for every pair of the raster, RUN high or low")
    parser.add_argument("--design", required=True, help="design.json, whose first clock gives the period")
    args = parser.parse_args()
    period_ns = json.load(open(args.design))["clocks"][0]["period_ns"]

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["checks"]["power"]["figures"]
    total = figures["power_mw"]["value"]
    groups = {name: figures[f"{name}_power_mw"]["value"] for name in ("clock", "sequential", "combinational", "macro")}

    energy = {}
    for entry in args.lib:
        master, path = entry.split("=", 1)
        text = open(path).read()
        energy[master] = [edge_energy_pj(text, pin) for pin in ("clk0", "clk1")]
    with open(args.limits, "rb") as file:
        supply = tomllib.load(file)["power"]["macro_mw"]

    # Each port charges its energy on both edges of every clock that reaches it; ungated that is
    # every clock.
    macros = []
    sequential_switching = 0.0
    with open(f"{args.run}/power/instances.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"] in energy:
                ungated = sum(2 * pj for pj in energy[row["cell"]]) / period_ns
                macros.append((row["instance"], row["cell"], float(row["total_w"]) * 1e3, ungated))
            elif re.search(r"__(s?df|s?edf|dfr|dfb|dfs)", row["cell"]):
                sequential_switching += float(row["switching_w"]) * 1e3
    if len(macros) != 9 or set(master for _, master, _, _ in macros) - supply.keys():
        raise SystemExit(f"power_split: expected nine SRAMs with a supply figure, found {len(macros)}")

    views = sum(power for _, _, power, _ in macros)
    supply_total = sum(supply[master] for _, master, _, _ in macros)
    logic = groups["clock"] + groups["sequential"] + groups["combinational"]
    if abs(views + supply_total - groups["macro"]) > 0.01 * groups["macro"]:
        raise SystemExit(f"power_split: SRAM views and supply figures give {views + supply_total:.1f} mW, the run {groups['macro']:.1f}")

    print(f"run {args.run}: {total:.1f} mW on the workload")
    print(f"  SRAM supply figure of the specification  {supply_total:6.1f} mW")
    print(f"  SRAM views                               {views:6.1f} mW")
    for instance, master, power, ungated in sorted(macros):
        print(f"    {instance:36s} {power:6.2f} mW, clocked in {100 * power / ungated:5.1f}% of clocks")
    print(f"  logic                                    {logic:6.1f} mW")
    for name in ("clock", "sequential", "combinational"):
        print(f"    {name:36s} {groups[name]:6.2f} mW")

    # Full raster with RUN high: the pixel memories are clocked for every pair and once after each
    # line, and the pixel-rate logic (all combinational power and the flops' switching) scales with
    # the fraction of clocks that carry a pair, which the current tables give for the workload. The
    # clock network and the other memories stay as measured.
    pixel = [(power, ungated) for instance, _, power, ungated in macros if re.match(args.pixel_memories, instance)]
    pair = [power / ungated for instance, _, power, ungated in macros if re.match(args.pair_memories, instance)]
    if not pixel or not pair:
        raise SystemExit("power_split: no pixel memories found")
    workload_fraction = sum(pair) / len(pair) - 1 / LINE_CLOCKS
    full_fraction = ACTIVE_FRACTION + 1 / LINE_CLOCKS
    memories = sum(ungated * full_fraction - power for power, ungated in pixel)
    scale = ACTIVE_FRACTION / workload_fraction
    pixel_logic = (groups["combinational"] + sequential_switching) * (scale - 1)
    print(f"full raster: pairs in {100 * ACTIVE_FRACTION:.1f}% of clocks against {100 * workload_fraction:.1f}% in the workload")
    print(f"  pixel memories {memories:+.1f} mW, pixel-rate logic {pixel_logic:+.1f} mW")
    print(f"  estimate {total + memories + pixel_logic:.1f} mW")


if __name__ == "__main__":
    sys.exit(main())
