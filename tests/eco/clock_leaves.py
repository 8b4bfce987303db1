#!/usr/bin/env python3
"""New registers of the ECO on the base's clock leaves, and the clock trees left as they were"""
import argparse
import sys

from layout_files import (CLOCK_GATE_MASTER, REGISTER_MASTER, REPEATER_MASTER, FormatError, plain_name, read_map,
                          read_components, read_nets, read_pin_directions)

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--clock", action="append", required=True, help="clock port")
parser.add_argument("--new-registers", metavar="MAP",
                    help="the ECO's map of RTL registers to layout instances, whose instances are new registers "
                         "even where the base has their names")
args = parser.parse_args()



def is_tree_input(master, pin):
    if CLOCK_GATE_MASTER.search(master):
        return pin == "CLK"
    return REPEATER_MASTER.search(master) and pin == "A"


def clock_pin(components, register):
    return "CLK_N" if "CLK_N" in directions[components[register][0]] else "CLK"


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
    base_tree, base_leaves, base_others, base_net_of = clock_trees(base, read_nets(args.base_def), directions)
    eco_tree, eco_leaves, eco_others, eco_net_of = clock_trees(eco, read_nets(args.eco_def), directions)
    mapped = {}
    if args.new_registers:
        eco_names = {plain_name(name): name for name in eco}
        for register, instance in read_map(args.new_registers).items():
            if plain_name(instance) not in eco_names:
                raise FormatError(f"{args.new_registers}: {instance} ({register}) is not in {args.eco_def}")
            mapped[eco_names[plain_name(instance)]] = register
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

# New registers hang on a tree cell that drove registers in the base. Mapped instances are new too,
# though the base has their names.
clocked = {register: driver for driver, registers in eco_leaves.items() for register in registers}
base_clocked = {register: driver for driver, registers in base_leaves.items() for register in registers}
for register, rtl_name in sorted(mapped.items()):
    if not REGISTER_MASTER.search(eco[register][0]):
        faults.append(f"mapped {register} ({rtl_name}) is a {eco[register][0]}, no register")
    elif register in base_clocked:
        faults.append(f"mapped {register} ({rtl_name}) was on {base_clocked[register]} in the base already")
new_registers = sorted({name for name, (master, *_) in eco.items()
                        if (name not in base or name in mapped) and REGISTER_MASTER.search(master)})
base_leaf_nets = {base_net_of.get((register, clock_pin(base, register))) for register in base_clocked}
for register in new_registers:
    pin = clock_pin(eco, register)
    net = eco_net_of.get((register, pin))
    driver = clocked.get(register)
    if driver is None:
        faults.append(f"new register {register}: {pin} on {net}, which no clock tree reaches")
    elif driver not in base_leaves:
        faults.append(f"new register {register}: {pin} on {net}, driven by {driver}, "
                      "which drove no register in the base")
    elif mapped and net not in base_leaf_nets:
        faults.append(f"new register {register}: {pin} on {net}, driven by {driver}, "
                      "but no base register was on that net")
    else:
        print(f"eco-clock-leaves: {register} on {net}, driven by {driver} ({eco[driver][0]}), "
              f"with {len(base_leaves[driver])} base registers"
              + (f", for {mapped[register]}" if register in mapped else ""))

# An ECO that takes existing cells into use can rewire the base's registers without a name changing.
# With a map, every base register must therefore keep its leaf, only new registers may join one, and
# the other clock pins must stay.
if mapped:
    for register, driver in sorted(base_clocked.items()):
        if clocked.get(register) != driver:
            faults.append(f"base register {register} on {clocked.get(register)}, on {driver} in the base")
    for register in sorted(set(clocked) - set(base_clocked) - set(new_registers)):
        faults.append(f"register {register} joined {clocked[register]}, but is neither new nor mapped")
    for pin in sorted(set(base_others) ^ set(eco_others)):
        faults.append(f"other clock pin {pin} {'gone' if pin in base_others else 'added'}")

for name, tree, leaves, others in (("base", base_tree, base_leaves, base_others),
                                   ("ECO", eco_tree, eco_leaves, eco_others)):
    print(f"eco-clock-leaves: {name}: {len(tree)} tree cells, {len(leaves)} of them drive "
          f"{sum(map(len, leaves.values()))} registers, {len(others)} other clock pins")
print(f"eco-clock-leaves: {len(new_registers)} new registers"
      + (f", {len(set(mapped) & set(new_registers))} of them mapped" if mapped else ""))
if not new_registers:
    faults.append("the ECO adds no register, so the rule is not exercised")
for fault in faults:
    print(f"eco-clock-leaves: {fault}")
print(f"eco-clock-leaves: {len(faults)} faults: {'PASS' if not faults else 'FAIL'}")
sys.exit(1 if faults else 0)
