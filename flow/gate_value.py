#!/usr/bin/env python3
"""Value of a cell output for given input values, from the output pin's function in a Liberty file."""

import argparse
import re
import sys

from drive_reach import LibertyError, cell_text, pin_text


def value(function, inputs):
    # Liberty: ! and a trailing ' invert, & or a space is AND, | or + is OR, ^ is XOR
    expression = re.sub(r"([A-Za-z_]\w*)'", r"!\1", function)
    expression = re.sub(r"\)\s+\(", ")&(", expression.strip())
    expression = re.sub(r"(\w|\))\s+(\w|\(|!)", r"\1&\2", expression)
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|+^()]", expression)
    python = []
    for token in tokens:
        if token in ("0", "1"):
            python.append(token)
        elif re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise LibertyError(f"no value for input {token}")
            python.append(str(inputs[token]))
        else:
            python.append({"!": " 1^", "&": " & ", "|": " | ", "+": " | ", "^": " ^ "}.get(token, token))
    return eval("".join(python), {"__builtins__": {}}) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("output", help="CELL/PIN")
    parser.add_argument("inputs", nargs="*", help="PIN=0 or PIN=1")
    arguments = parser.parse_args()
    library = open(arguments.liberty).read()
    try:
        cell, pin = arguments.output.rsplit("/", 1)
        match = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_text(cell_text(library, cell), pin))
        if not match:
            raise LibertyError(f"{arguments.output} has no function")
        inputs = {}
        for entry in arguments.inputs:
            name, bit = entry.split("=")
            inputs[name] = int(bit)
        print(value(match.group(1), inputs))
    except LibertyError as error:
        print(f"gate_value: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
