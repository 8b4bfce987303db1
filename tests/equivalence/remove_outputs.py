#!/usr/bin/env python3
"""Copy a netlist with some outputs of its top module turned into plain wires."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(r"^\s*module\s+%s\b" % re.escape(args.top), text, re.M)
if not start:
    raise SystemExit(f"remove_outputs: no module {args.top} in {args.netlist}")
header_end = text.index(";", start.start()) + 1
body_end = text.index("endmodule", header_end)
header = text[start.start():header_end]
body = text[header_end:body_end]

for port in args.ports:
    header, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*\))" % (port, port), "", header, count=1)
    if not count:
        raise SystemExit(f"remove_outputs: {args.top} has no port {port}")
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body, count=1, flags=re.M)
    if not count:
        raise SystemExit(f"remove_outputs: no output declaration of {port}")

with open(args.copy, "w") as copy:
    copy.write(text[:start.start()] + header + body + text[body_end:])
