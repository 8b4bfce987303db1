#!/usr/bin/env python3
"""The spare flop names that S-A1's sign-off configuration is written with, against the ECO's map"""

import argparse
import fnmatch
import re
import sys
import tomllib

SPARE = re.compile(r"^spare_")


class Unreadable(Exception):
    pass


def read_map(path):
    """RTL register -> spare instance"""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"map not read, {error}")
    registers = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or any(not field or re.search(r"\s", field) for field in fields):
            raise Unreadable(f"{path}, line {number} not read: {line!r}")
        register, instance = fields
        if register in registers or instance in registers.values():
            raise Unreadable(f"{path}, line {number}: {register} or {instance} is mapped twice")
        registers[register] = instance
    if not registers:
        raise Unreadable(f"{path}: no register")
    return registers


def read_config(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"configuration not read, {error}")
    frozen = config.get("frozen")
    if not isinstance(frozen, dict) or not isinstance(frozen.get("except"), list):
        raise Unreadable(f"{path}: no [frozen] except list")
    crossings = config.get("crossing")
    if not isinstance(crossings, list) or not crossings:
        raise Unreadable(f"{path}: no [[crossing]] entry")
    for number, crossing in enumerate(crossings, 1):
        if not isinstance(crossing.get("from"), list):
            raise Unreadable(f"{path}: crossing {number} has no from list")
    return frozen["except"], crossings


# A crossing names registers by glob, and a bare name also covers the bits of a vector register.
def covers(pattern, register):
    return fnmatch.fnmatchcase(register, pattern) or register.startswith(pattern + "[")


def listed(names):
    return ", ".join(sorted(names)) or "none"


def compare(excepted, crossings, registers):
    """Report lines and whether every name agrees"""
    lines = []
    same = True
    instances = set(registers.values())

    twice = sorted({name for name in excepted if excepted.count(name) > 1})
    agrees = set(excepted) == instances and not twice
    lines.append(f"frozen except: {listed(excepted)}; map: {listed(instances)}"
                 f"{'; ' + listed(twice) + ' twice' if twice else ''}, {'same' if agrees else 'DIFFERS'}")
    same &= agrees

    # Each crossing must name the spare flop of every mapped register its patterns cover, and no other.
    compared = 0
    for number, crossing in enumerate(crossings, 1):
        patterns = [name for name in crossing["from"] if not SPARE.match(name)]
        named = {name for name in crossing["from"] if SPARE.match(name)}
        wanted = {instance for register, instance in registers.items()
                  if any(covers(pattern, register) for pattern in patterns)}
        if not named and not wanted:
            continue
        compared += 1
        agrees = named == wanted
        lines.append(f"crossing {number} ({crossing.get('scheme', 'no scheme')}): names {listed(named)}; "
                     f"map: {listed(wanted)}, {'same' if agrees else 'DIFFERS'}")
        same &= agrees
    if not compared:
        lines.append("crossings: none names a spare flop or covers a mapped register, DIFFERS")
        same = False
    return lines, same


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="S-A1's sign-off configuration")
parser.add_argument("--map", required=True, help="the ECO's map, RTL_REGISTER<TAB>INSTANCE lines")
arguments = parser.parse_args()

try:
    excepted, crossings = read_config(arguments.config)
    registers = read_map(arguments.map)
except Unreadable as error:
    print(f"sa1-names: {error}")
    sys.exit(2)
lines, same = compare(excepted, crossings, registers)
for line in lines:
    print(f"sa1-names: {line}")
print(f"sa1-names: {arguments.config} and {arguments.map} {'agree' if same else 'DIFFER'}")
sys.exit(0 if same else 1)
