#!/usr/bin/env python3
"""New registers of the ECO on the base's clock leaves, and the clock trees left as they were"""
import argparse
import sys

from layout_files import (CLOCK_GATE_MASTER, REGISTER_MASTER, REPEATER_MASTER, FormatError, read_components,
                          read_nets, read_pin_directions)

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--clock", action="append", required=True, help="clock port")
args = parser.parse_args()


def is_tree_input(master, pin):
    if CLOCK_GATE_MASTER.search(master):
        return pin == "CLK"
    return REPEATER_MASTER.search(master) and pin == "A"


def clock_trees(components, nets, directions):
    """Cells of the trees below the clock ports, the registers that each of them drives, the other
    clock pins, and the net on each pin"""
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[instance, pin] = net
    tree = {}
    leaves = {}
    other_sinks = []
    pending = [net for net, connections in nets.items()
               if any(("PIN", port) in connections for port in args.clock)]
    if len(pending) != len(args.clock):
        raise FormatError(f"{len(pending)} nets found on the {len(args.clock)} clock ports")
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            if instance not in components:
                raise FormatError(f"net {net} reaches {instance}, which has no component")
            master = components[instance][0]
            pins = directions.get(master)
            if pins is None:
                raise FormatError(f"no LEF for {master} ({instance})")
            if pins.get(pin) != "INPUT":
                continue
            if is_tree_input(master, pin):
                tree[instance] = master
                for output in [name for name, direction in pins.items() if direction == "OUTPUT"]:
                    following = net_of.get((instance, output))
                    if following and following not in seen:
                        seen.add(following)
                        pending.append(following)
            elif REGISTER_MASTER.search(master) and pin in ("CLK", "CLK_N"):
                driver = [name for name, driver_pin in nets[net]
                          if name != "PIN" and directions[components[name][0]].get(driver_pin) == "OUTPUT"]
                for name in driver:
                    leaves.setdefault(name, set()).add(instance)
            else:
                other_sinks.append(f"{instance}/{pin}")
    return tree, leaves, other_sinks, net_of


try:
    directions = read_pin_directions(args.lef)
    base = read_components(args.base_def)
    eco = read_components(args.eco_def)
    base_tree, base_leaves, base_others, _ = clock_trees(base, read_nets(args.base_def), directions)
    eco_tree, eco_leaves, eco_others, eco_net_of = clock_trees(eco, read_nets(args.eco_def), directions)
except (FormatError, OSError) as error:
    print(f"eco-clock-leaves: {error}")
    sys.exit(1)

faults = []

# tree cells kept in master, place and orientation
for name, master in sorted(base_tree.items()):
    if name not in eco:
        faults.append(f"tree cell {name} ({master}) removed")
    elif eco[name][:4] != base[name][:4]:
        faults.append(f"tree cell {name} changed from {base[name][:4]} to {eco[name][:4]}")
for name, master in sorted(eco_tree.items()):
    if name not in base_tree:
        faults.append(f"tree cell {name} ({master}) added")

# New registers hang on a tree cell that drove registers in the base.
new_registers = sorted(name for name, (master, *_) in eco.items()
                       if name not in base and REGISTER_MASTER.search(master))
clocked = {register: driver for driver, registers in eco_leaves.items() for register in registers}
for register in new_registers:
    pin = "CLK_N" if "CLK_N" in directions[eco[register][0]] else "CLK"
    net = eco_net_of.get((register, pin))
    driver = clocked.get(register)
    if driver is None:
        faults.append(f"new register {register}: {pin} on {net}, which no clock tree reaches")
    elif driver not in base_leaves:
        faults.append(f"new register {register}: {pin} on {net}, driven by {driver}, "
                      "which drove no register in the base")
    else:
        print(f"eco-clock-leaves: {register} on {net}, driven by {driver} ({eco[driver][0]}), "
              f"with {len(base_leaves[driver])} base registers")

for name, tree, leaves, others in (("base", base_tree, base_leaves, base_others),
                                   ("ECO", eco_tree, eco_leaves, eco_others)):
    print(f"eco-clock-leaves: {name}: {len(tree)} tree cells, {len(leaves)} of them drive "
          f"{sum(map(len, leaves.values()))} registers, {len(others)} other clock pins")
print(f"eco-clock-leaves: {len(new_registers)} new registers")
if not new_registers:
    faults.append("the ECO adds no register, so the rule is not exercised")
for fault in faults:
    print(f"eco-clock-leaves: {fault}")
print(f"eco-clock-leaves: {len(faults)} faults: {'PASS' if not faults else 'FAIL'}")
sys.exit(1 if faults else 0)
