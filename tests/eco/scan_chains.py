#!/usr/bin/env python3
"""Scan chains of a netlist traced from scan_in to scan_out, against the lengths in a flow log"""
import argparse
import re
import sys

from layout_files import (INVERTER_MASTER, REPEATER_MASTER, FormatError, plain_name, read_components, read_map,
                          read_netlist, read_pin_directions)

TIE_MASTER = "sky130_fd_sc_hd__conb_1"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="morlaix")
parser.add_argument("--log", required=True, help="log with the lines 'scan: chain N, L flops'")
parser.add_argument("--base-def", required=True, help="base layout, whose registers are not new")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--plusargs", required=True, help="file for the simulator's +lengthN=L options")
parser.add_argument("--new-registers", metavar="MAP",
                    help="the ECO's map of RTL registers to layout instances, whose instances are new registers "
                         "even where the base has their names; the log is then the base's, and each chain must be "
                         "longer by the mapped flops on it")
args = parser.parse_args()



try:
    logged = {}
    with open(args.log) as stream:
        for line in stream:
            match = re.match(r"^scan: chain (\d+), (\d+) flops$", line)
            if match:
                chain, length = map(int, match.groups())
                if chain in logged:
                    raise FormatError(f"{args.log}: chain {chain} listed twice")
                logged[chain] = length
    if not logged:
        raise FormatError(f"{args.log}: no chain lengths")
    directions = read_pin_directions(args.lef)
    cells, ports = read_netlist(args.netlist, args.top)
    base_names = {plain_name(name) for name in read_components(args.base_def)}
    mapped = {}
    if args.new_registers:
        for register, instance in read_map(args.new_registers).items():
            if plain_name(instance) not in cells:
                raise FormatError(f"{args.new_registers}: {instance} ({register}) is not in {args.netlist}")
            mapped[plain_name(instance)] = register
except (FormatError, OSError) as error:
    print(f"scan-chains: {error}")
    sys.exit(1)

# loads of each net, and the output net of each cell
loads = {}
output_net = {}
unknown = sorted({master for master, _ in cells.values() if master not in directions})
if unknown:
    print(f"scan-chains: no LEF for {', '.join(unknown)}")
    sys.exit(1)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        direction = directions[master].get(pin)
        if direction == "INPUT":
            loads.setdefault(net, []).append((name, pin))
        elif direction == "OUTPUT":
            output_net[name, pin] = net
scan_out_of = {}
for port, direction in ports.items():
    match = re.match(r"scan_out\[(\d+)\]$", port)
    if match:
        scan_out_of[port] = int(match.group(1))
chain_count = len(scan_out_of)


def next_stops(net):
    """Scan inputs and scan outputs that a net reaches through repeaters, with the inversions on the way"""
    stops = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        net, inversions = pending.pop()
        if net in scan_out_of:
            stops.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if pin == "SCD":
                stops.append(("register", name, inversions))
            elif pin == "A" and REPEATER_MASTER.search(master):
                for output in directions[master]:
                    following = output_net.get((name, output))
                    if following and following not in seen:
                        seen.add(following)
                        pending.append((following, inversions + bool(INVERTER_MASTER.search(master))))
    return stops


faults = []
traced = {}
chain_of = {}
for chain in range(chain_count):
    net = f"scan_in[{chain}]"
    members = []
    inversions = 0
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            where = members[-1] if members else net
            faults.append(f"chain {chain}: {len(stops)} ways on after {where}"
                          + (": " + ", ".join(stop[1] for stop in stops[:4]) if stops else ""))
            break
        kind, name, hop_inversions = stops[0]
        inversions += hop_inversions
        if kind == "port":
            if scan_out_of[name] != chain:
                faults.append(f"chain {chain}: ends on {name}")
            break
        if name in chain_of:
            faults.append(f"chain {chain}: {name} is on chain {chain_of[name]} already")
            break
        chain_of[name] = chain
        members.append(name)
        net = cells[name][1].get("Q")
        if net is None:
            faults.append(f"chain {chain}: {name} has no Q")
            break
    traced[chain] = members
    if inversions % 2:
        faults.append(f"chain {chain}: {inversions} inversions between scan_in and scan_out")

# Spares are in no chain by design: their scan inputs and enable, as every input of a spare, are
# tied low until an ECO takes them into use. A cell named like one with a live input is no spare.
driver_masters = {}
for (name, pin), net in output_net.items():
    driver_masters.setdefault(net, set()).add(cells[name][0])
tie_nets = {net for net, masters in driver_masters.items() if masters == {TIE_MASTER} and net not in ports}


def is_spare(name):
    master, pins = cells[name]
    inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
    return name.startswith("spare_") and all(pins.get(pin) in tie_nets for pin in inputs)


# every scan register on a chain, and where the new ones went
scan_registers = {name for name, (master, pins) in cells.items() if "SCD" in directions[master]}
spares = {name for name in scan_registers if is_spare(name)}
scan_registers -= spares
off_chain = sorted(scan_registers - set(chain_of))
if off_chain:
    faults.append(f"{len(off_chain)} scan registers on no chain: {', '.join(off_chain[:5])}")
for name, register in sorted(mapped.items()):
    if "SCD" not in directions[cells[name][0]]:
        faults.append(f"mapped {name} ({register}) is a {cells[name][0]}, no scan register")
    elif name not in chain_of:
        faults.append(f"mapped {name} ({register}) is on no chain")
new_registers = sorted({name for name in scan_registers if name not in base_names} | (set(chain_of) & set(mapped)))
for name in new_registers:
    if name in chain_of:
        chain = chain_of[name]
        position = traced[chain].index(name)
        print(f"scan-chains: new {name} on chain {chain}, place {position + 1}")
if not new_registers:
    faults.append("no new scan register, so the chains of the ECO are not exercised")

# Lengths traced against those logged. The base's log counts no mapped flop, so each chain must be
# longer by the mapped flops on it.
gained = {}
for name in mapped:
    if name in chain_of:
        gained[chain_of[name]] = gained.get(chain_of[name], 0) + 1
print(f"scan-chains: {'chain':>5} {'traced':>6} {'logged':>6}" + (f" {'mapped':>6}" if mapped else ""))
for chain in range(chain_count):
    length = len(traced.get(chain, []))
    print(f"scan-chains: {chain:5} {length:6} {logged.get(chain, '-'):>6}"
          + (f" {gained.get(chain, 0):6}" if mapped else ""))
    expected = logged[chain] + gained.get(chain, 0) if chain in logged else None
    if expected != length:
        faults.append(f"chain {chain}: {length} registers traced, {logged.get(chain)} logged"
                      + (f" and {gained.get(chain, 0)} mapped" if mapped else ""))
for chain in sorted(set(logged) - set(range(chain_count))):
    faults.append(f"chain {chain} logged, but the netlist has {chain_count} chains")

with open(args.plusargs, "w") as stream:
    for chain in range(chain_count):
        stream.write(f"+length{chain}={len(traced.get(chain, []))}\n")

print(f"scan-chains: {len(chain_of)} registers on {chain_count} chains, {len(new_registers)} new"
      + (f" ({len(set(mapped) & set(new_registers))} mapped)" if mapped else "")
      + f", {len(spares)} spares left out")
for fault in faults:
    print(f"scan-chains: {fault}")
print(f"scan-chains: {len(faults)} faults: {'PASS' if not faults else 'FAIL'}")
sys.exit(1 if faults else 0)
