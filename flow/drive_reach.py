#!/usr/bin/env python3
"""Largest load each named cell output drives within a slew limit, or its transition at a load, from a
Liberty file's tables."""

import argparse
import bisect
import re
import sys


class LibertyError(Exception):
    pass


def cell_text(library, cell):
    match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), library)
    if not match:
        raise LibertyError(f"no cell {cell}")
    depth = 0
    for index in range(match.end() - 1, len(library)):
        if library[index] == "{":
            depth += 1
        elif library[index] == "}":
            depth -= 1
            if depth == 0:
                return library[match.end():index]
    raise LibertyError(f"cell {cell} does not close")


def pin_text(cell, pin):
    match = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), cell)
    if not match:
        raise LibertyError(f"no pin {pin}")
    depth = 0
    for index in range(match.end() - 1, len(cell)):
        if cell[index] == "{":
            depth += 1
        elif cell[index] == "}":
            depth -= 1
            if depth == 0:
                return cell[match.end():index]
    raise LibertyError(f"pin {pin} does not close")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def tables(pin, kind):
    found = []
    for match in re.finditer(r"%s\s*\(\s*\"?\w*\"?\s*\)\s*\{(.*?)\}" % kind, pin, re.S):
        body = match.group(1)
        index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (index_1 and index_2 and values):
            raise LibertyError(f"{kind} table without its indices or values")
        slews, loads, flat = numbers(index_1.group(1)), numbers(index_2.group(1)), numbers(values.group(1))
        if len(flat) != len(slews) * len(loads):
            raise LibertyError(f"{kind} table of {len(flat)} values for {len(slews)} x {len(loads)}")
        found.append((slews, loads, [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]))
    return found


def interpolate(points, values, at):
    index = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    low, high = points[index - 1], points[index]
    share = (at - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def transition(table, slew, load):
    slews, loads, rows = table
    at_slew = [interpolate(slews, [row[column] for row in rows], slew) for column in range(len(loads))]
    return interpolate(loads, at_slew, load)


def reach(tables_found, slew, limit):
    """Load in pF at which the slowest arc's output transition reaches the limit."""
    low, high = 0.0, 2.0
    if max(transition(table, slew, low) for table in tables_found) > limit:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if max(transition(table, slew, middle) for table in tables_found) > limit:
            high = middle
        else:
            low = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slew", type=float, required=True, help="input slew, ns")
    parser.add_argument("--limit", type=float, help="output slew limit, ns")
    parser.add_argument("--transition", type=float, metavar="LOAD", help="print the slowest transition at this load, pF")
    parser.add_argument("outputs", nargs="+", help="CELL/PIN")
    arguments = parser.parse_args()
    library = open(arguments.liberty).read()
    try:
        for output in arguments.outputs:
            cell, pin = output.rsplit("/", 1)
            text = pin_text(cell_text(library, cell), pin)
            found = tables(text, "rise_transition") + tables(text, "fall_transition")
            if not found:
                raise LibertyError(f"{output} has no transition table")
            if arguments.transition is not None:
                slowest = max(transition(table, arguments.slew, arguments.transition) for table in found)
                print(f"{output}\t{slowest:.5f}")
            elif arguments.limit is not None:
                print(f"{output}\t{reach(found, arguments.slew, arguments.limit):.5f}")
            else:
                raise LibertyError("neither --limit nor --transition given")
    except LibertyError as error:
        print(f"drive_reach: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
