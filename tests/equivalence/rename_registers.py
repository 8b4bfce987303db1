#!/usr/bin/env python3
"""Copy of a layout netlist whose mapped flops carry the reference netlist's register names."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="lines RTL_REGISTER<TAB>LAYOUT_INSTANCE")
parser.add_argument("--reference", required=True, help="netlist whose register instances give the names")
parser.add_argument("netlist")
parser.add_argument("out")
arguments = parser.parse_args()


def fail(message):
    print(f"rename_registers: {message}", file=sys.stderr)
    sys.exit(1)


pairs = []
try:
    for number, line in enumerate(open(arguments.map), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"{arguments.map}:{number}: not two fields")
        pairs.append(fields)
except OSError as error:
    fail(str(error))
if not pairs:
    fail(f"{arguments.map} maps no register")

reference = open(arguments.reference).read()
text = open(arguments.netlist).read()
for register, instance in pairs:
    # the reference's instance of the register: its escaped name followed by the flop kind
    names = set(re.findall(r"\\(" + re.escape(register) + r"\$\S*)\s+\(", reference))
    names |= set(re.findall(r"\\(" + re.escape(register) + r")\s+\(", reference))
    names = {name for name in names if not name.endswith("[")}
    if len(names) != 1:
        fail(f"{len(names)} register instances for {register} in {arguments.reference}")
    (name,) = names
    pattern = re.compile(r"(\n\s*\S+\s+)" + re.escape(instance) + r"(\s+\()")
    text, count = pattern.subn(lambda match: match.group(1) + "\\" + name + " " + match.group(2), text)
    if count != 1:
        fail(f"{count} instances {instance} in {arguments.netlist}")
    print(f"rename_registers: {instance} is {name}")
open(arguments.out, "w").write(text)
