#!/usr/bin/env python3
"""A kept module is the same in every synthesized netlist that names it: the base's and each
stepping's, S's and S-A1's. Equivalence of a stepping's layout netlist with its own synthesis rests on
it, since the layout keeps the module as its base mapped it. Each module must occur in every netlist."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--module", action="append", required=True, help="a kept module's name")
parser.add_argument("netlists", nargs="+", help="synthesized netlists, the reference first")
args = parser.parse_args()


def module_text(path, name):
    text = open(path).read()
    match = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(name), text, re.S | re.M)
    if not match:
        return None
    # the module's statements, each on one line, whitespace runs as one space
    return [re.sub(r"\s+", " ", statement).strip() for statement in match.group(0).split(";")]


status = 0
for name in args.module:
    reference = None
    for path in args.netlists:
        try:
            statements = module_text(path, name)
        except OSError as error:
            print(f"kept-modules: {error}")
            status = 1
            continue
        if statements is None:
            print(f"kept-modules: FAIL {name} is not a module of {path}")
            status = 1
            continue
        cells = sum(1 for statement in statements if re.match(r"^sky130_fd_sc_hd__\S+ ", statement))
        if reference is None:
            reference = (path, statements)
            print(f"kept-modules: {name} in {path}: {cells} cells")
            continue
        if statements != reference[1]:
            first = next(index for index, (a, b) in enumerate(zip(statements, reference[1])) if a != b) \
                if any(a != b for a, b in zip(statements, reference[1])) else min(len(statements), len(reference[1]))
            print(f"kept-modules: FAIL {name} in {path} differs from {reference[0]} "
                  f"at statement {first}: {statements[first] if first < len(statements) else 'end'}")
            status = 1
        else:
            print(f"kept-modules: {name} in {path}: same as in {reference[0]}, {cells} cells")
sys.exit(status)
