#!/usr/bin/env python3
"""Clock gate outputs, SRAM clock pins and named registers of the RTL or a netlist, as probes for xcheck_tb."""

import argparse
import re
import sys
from pathlib import Path

GATE_CELL = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
SRAM_MACRO = re.compile(r"sky130_sram_\w+$")
SRAM_CLOCK_PINS = ("clk0", "clk1")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__\w*df\w*_\d+$")

# The clock tree builder copies a gate as NAME_copyN beside it.
GATE_COPY = re.compile(r"_copy\d+(?=\.GCLK$)")

# cells a clock passes through: type, output pin, input pin
CLOCK_CELLS = (
    (GATE_CELL, "GCLK", "CLK"),
    (re.compile(r"sky130_fd_sc_hd__(clk)?buf_\d+$"), "X", "A"),
    (re.compile(r"sky130_fd_sc_hd__clkdlybuf4s\d+_\d+$"), "X", "A"),
    (re.compile(r"sky130_fd_sc_hd__(clk)?inv_\d+$"), "Y", "A"),
)

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
KEYWORDS = {"module", "function", "task", "assign", "always", "always_ff", "always_comb", "initial",
            "if", "else", "for", "case", "begin", "end", "return", "logic", "wire", "reg", "int"}


class ScanError(Exception):
    pass


def strip_comments(text):
    out = []
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            i = text.find("\n", i)
            if i < 0:
                break
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            out.append(" ")
            i = len(text) if end < 0 else end + 2
        elif text[i] == '"':
            end = i + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            out.append(text[i:end + 1])
            i = end + 1
        elif text[i] == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            out.append(text[i:end])
            i = end
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


def skip_space(text, i):
    while i < len(text) and text[i].isspace():
        i += 1
    return i


def closing(text, i):
    """Index just past the bracket that closes the one at i; escaped names and strings are skipped."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    while i < len(text):
        c = text[i]
        if c == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if c == '"':
            i = text.index('"', i + 1)
        elif c in pairs:
            stack.append(pairs[c])
        elif stack and c == stack[-1]:
            stack.pop()
            if not stack:
                return i + 1
        i += 1
    raise ScanError("unbalanced brackets")


def split_top(text, separator=","):
    parts = []
    depth = 0
    start = 0
    i = 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        elif c == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
        i += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(expr):
    """A plain or escaped identifier, or None for anything else."""
    expr = expr.strip()
    match = IDENTIFIER.fullmatch(expr)
    return match.group(0) if match else None


def number(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"(\d*)'[sS]?([bodhBODH])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(3), {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(2).lower()])
    return int(text)


class Instance:
    def __init__(self, kind, name, parameters, connections, position):
        self.kind = kind
        self.name = name
        self.parameters = parameters
        self.connections = connections
        self.position = position
        self.loops = []
        self.guard = None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.constants = {}
        self.overridable = set()
        self.assigns = {}
        self.instances = []
        self.net_pins = {}


class Design:
    def __init__(self, files):
        self.modules = {}
        self.constants = {}
        for path in files:
            self.read(Path(path))
        for module in self.modules.values():
            for instance in module.instances:
                for pin, expr in (instance.connections or {}).items():
                    name = net_name(expr)
                    if name:
                        module.net_pins.setdefault(name, []).append((instance, pin))
        self.relevant = {}

    def read(self, path):
        text = strip_comments(path.read_text())
        for package in re.finditer(r"\bpackage\s+(\w+)\s*;(.*?)\bendpackage\b", text, re.S):
            self.constants.update(declared_constants(package.group(2))[0])
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)", text):
            end = re.compile(r"\bendmodule\b").search(text, match.end())
            if not end:
                raise ScanError(f"{path}: module {match.group(1)} has no end")
            self.modules[match.group(1)] = parse_module(match.group(1), text[match.end():end.start()], path)

    def is_output(self, instance, pin):
        if instance.kind in self.modules:
            return self.modules[instance.kind].ports.get(pin) == "output"
        return pin in CELL_OUTPUTS

    def holds_clocks(self, kind):
        """Whether a module contains a clock gate or an SRAM macro somewhere below it."""
        if GATE_CELL.match(kind) or SRAM_MACRO.match(kind):
            return True
        if kind not in self.modules:
            return False
        if kind not in self.relevant:
            self.relevant[kind] = False
            self.relevant[kind] = any(self.holds_clocks(i.kind) for i in self.modules[kind].instances)
        return self.relevant[kind]


def declared_constants(text):
    constants = {}
    overridable = set()
    pattern = (r"\b(localparam|parameter)\b\s*(?:int|integer|logic|bit)?\s*(?:signed|unsigned)?\s*"
               r"(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;,)]+)")
    for match in re.finditer(pattern, text):
        constants[match.group(2)] = match.group(3).strip()
        if match.group(1) == "parameter":
            overridable.add(match.group(2))
    return constants, overridable


def parse_module(name, text, path):
    module = Module(name)
    i = skip_space(text, 0)
    while True:
        imported = re.compile(r"import\s+[\w:*,\s]+;").match(text, i)
        if not imported:
            break
        i = skip_space(text, imported.end())
    header = ""
    if text.startswith("#", i):
        i = skip_space(text, i + 1)
        end = closing(text, i)
        header += text[i + 1:end - 1] + ","
        i = skip_space(text, end)
    ports = ""
    if text.startswith("(", i):
        end = closing(text, i)
        ports = text[i + 1:end - 1]
        i = end
    body = text[text.index(";", i) + 1:]

    direction = None
    for item in split_top(ports):
        words = IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", " ", item.split("=")[0]))
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
        if words:
            module.ports[words[-1]] = direction
    if None in module.ports.values():
        for match in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            for item in split_top(re.sub(r"\[[^\]]*\]", " ", match.group(2))):
                words = IDENTIFIER.findall(item)
                if words:
                    module.ports[words[-1]] = match.group(1)

    module.constants, module.overridable = declared_constants(header + body)
    for match in re.finditer(r"\bassign\s+(\\\S+|\w+)\s*=\s*(\\\S+|\w+)\s*;", body):
        module.assigns[match.group(1)] = match.group(2)

    module.instances = list(find_instances(body))
    find_generate_blocks(module, body, path)
    return module


def find_instances(body):
    for match in re.finditer(r"(?<![\w$\\.'])([A-Za-z_]\w*)\s*(?=[#(\\A-Za-z_])", body):
        kind = match.group(1)
        if kind in KEYWORDS:
            continue
        i = skip_space(body, match.end())
        parameters = {}
        array = False
        try:
            if body.startswith("#", i):
                i = skip_space(body, i + 1)
                if not body.startswith("(", i):
                    continue
                end = closing(body, i)
                parameters = connections_of(body[i + 1:end - 1]) or {}
                i = skip_space(body, end)
            name = IDENTIFIER.match(body, i)
            if not name:
                continue
            i = skip_space(body, name.end())
            if body.startswith("[", i):
                array = True
                i = skip_space(body, closing(body, i))
            if not body.startswith("(", i):
                continue
            end = closing(body, i)
            if not body[skip_space(body, end):].startswith(";"):
                continue
        except (ScanError, ValueError):
            continue
        instance = Instance(kind, name.group(0), parameters, connections_of(body[i + 1:end - 1]), match.start())
        if array:
            instance.guard = f"instance array {instance.name} is not scanned"
        elif instance.connections is None:
            instance.guard = f"{instance.name} is connected by position"
        yield instance


def connections_of(text):
    connections = {}
    for item in split_top(text):
        if item == ".*":
            return None
        match = re.fullmatch(r"\.\s*(\\\S+|\w+)\s*(?:\((.*)\))?", item, re.S)
        if not match:
            return None
        connections[match.group(1)] = (match.group(2) if match.group(2) is not None else match.group(1)).strip()
    return connections


def find_generate_blocks(module, body, path):
    """Marks each instance with the generate loops around it; other blocks are refused."""
    blocks = []
    stack = []
    for match in re.finditer(r"\b(begin|end)\b", body):
        if match.group(1) == "begin":
            stack.append(match.start())
        elif stack:
            blocks.append((stack.pop(), match.end()))
    for instance in module.instances:
        if instance.guard:
            instance.guard = f"{path}: {module.name}: {instance.guard}"
            continue
        before = body[max(0, instance.position - 200):instance.position].rstrip()
        if before and not before.endswith(";") and not re.search(r"\b(begin|end\w*)(\s*:\s*\w+)?$|\bgenerate$", before):
            instance.guard = f"{path}: {module.name}: {instance.name} is placed under a condition"
            continue
        for start, end in sorted(blocks):
            if not start < instance.position < end:
                continue
            header = body[max(0, start - 400):start].rstrip()
            loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\1\s*(<=?)\s*([^;]+);"
                             r"\s*(?:\1\s*\+\+|\+\+\s*\1|\1\s*\+=\s*1|\1\s*=\s*\1\s*\+\s*1)\s*\)$", header)
            label = re.compile(r"\s*:\s*(\w+)").match(body, start + len("begin"))
            if not loop or not label:
                instance.guard = f"{path}: {module.name}: {instance.name} sits in a generate block that is not a loop"
                break
            instance.loops.append((label.group(1), loop.group(1), loop.group(2), loop.group(3), loop.group(4)))


class Node:
    def __init__(self, module, path, parent=None, instance=None, values=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.instance = instance
        self.values = values or {}


class Scan:
    def __init__(self, design, top):
        if top not in design.modules:
            raise ScanError(f"no module {top}")
        self.design = design
        self.gates = []
        self.macros = []
        self.walk(Node(design.modules[top], []))

    def value(self, node, expr, depth=0):
        if depth > 20:
            raise ScanError(f"{where(node)}: constant {expr} does not resolve")
        expr = re.sub(r"\b\d*'[sS]?[bodhBODH][0-9a-fA-F_]+\b", lambda m: str(number(m.group(0))), expr)

        def name(match):
            word = match.group(0)
            if word in node.values:
                return str(node.values[word])
            module = node.module
            if word in module.overridable and node.instance and word in node.instance.parameters:
                return str(self.value(node.parent, node.instance.parameters[word], depth + 1))
            if word in module.constants:
                return str(self.value(node, module.constants[word], depth + 1))
            if word in self.design.constants:
                return str(self.value(node, self.design.constants[word], depth + 1))
            raise ScanError(f"{where(node)}: constant {word} does not resolve")

        expr = re.sub(r"[A-Za-z_]\w*", name, expr)
        if not re.fullmatch(r"[\d\s+\-*/%()]+", expr):
            raise ScanError(f"{where(node)}: constant {expr} does not resolve")
        return int(eval(expr.replace("/", "//")))

    def expansions(self, node, instance):
        """Paths and genvar values of an instance, one for each pass of the loops around it."""
        results = [([], dict(node.values))]
        for label, variable, start, compare, stop in instance.loops:
            grown = []
            for prefix, values in results:
                scope = Node(node.module, node.path, node.parent, node.instance, values)
                first = self.value(scope, start)
                last = self.value(scope, stop) + (1 if compare == "<=" else 0)
                for index in range(first, last):
                    grown.append((prefix + [f"{label}[{index}]"], {**values, variable: index}))
            results = grown
        return results

    def walk(self, node):
        for instance in node.module.instances:
            if not self.design.holds_clocks(instance.kind):
                continue
            if instance.guard:
                raise ScanError(instance.guard)
            for prefix, values in self.expansions(node, instance):
                path = node.path + prefix + [instance.name]
                if instance.kind in self.design.modules:
                    self.walk(Node(self.design.modules[instance.kind], path, node, instance, values))
                elif GATE_CELL.match(instance.kind):
                    self.gates.append((path, node, instance))
                else:
                    self.macros.append((path, node, instance))

    def trace(self, node, expr, depth=0):
        """Top clock port and nearest clock gate behind a net."""
        here = where(node)
        net = net_name(expr)
        if net is None:
            raise ScanError(f"{here}: clock {expr.strip()} is not a plain net")
        if depth > 100:
            raise ScanError(f"{here}: clock {net} loops")
        module = node.module
        if net in module.assigns:
            return self.trace(node, module.assigns[net], depth + 1)
        if module.ports.get(net) == "input":
            if node.parent is None:
                return net, None
            if net not in node.instance.connections:
                raise ScanError(f"{here}: clock input {net} is not connected")
            return self.trace(node.parent, node.instance.connections[net], depth + 1)
        drivers = [(i, pin) for i, pin in module.net_pins.get(net, []) if self.design.is_output(i, pin)]
        if len(drivers) != 1:
            raise ScanError(f"{here}: clock {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance.loops:
            raise ScanError(f"{here}: clock {net} is driven from a generate loop")
        if instance.kind in self.design.modules:
            child = Node(self.design.modules[instance.kind], node.path + [instance.name], node, instance)
            return self.trace(child, pin, depth + 1)
        for kind, output, source in CLOCK_CELLS:
            if kind.match(instance.kind) and pin == output:
                clock, gate = self.trace(node, instance.connections.get(source, ""), depth + 1)
                if kind is GATE_CELL:
                    gate = node.path + [instance.name]
                return clock, gate
        raise ScanError(f"{here}: clock {net} comes from {instance.kind} {instance.name}")

    def probes(self):
        """(kind, name, reference, clock, gate) for every gate output and SRAM clock pin."""
        found = []
        for path, node, instance in self.gates:
            clock, _ = self.trace(node, instance.connections.get("CLK", ""))
            found.append(("gate", ".".join(logical(path)) + ".GCLK", reference(path, "GCLK"), clock, None))
        for path, node, instance in self.macros:
            for pin in SRAM_CLOCK_PINS:
                clock, gate = self.trace(node, instance.connections.get(pin, ""))
                gate = ".".join(logical(gate)) + ".GCLK" if gate else None
                found.append(("pin", ".".join(logical(path)) + "." + pin, reference(path, pin), clock, gate))
        return sorted(found, key=lambda probe: (probe[0], probe[1]))


def where(node):
    return ".".join(logical(node.path)) or node.module.name


def logical(path):
    return [part[1:] if part.startswith("\\") else part for part in path]


def reference(path, pin):
    return "dut." + ".".join(part + " " if part.startswith("\\") else part for part in path) + "." + pin


def rtl_registers(design, top, registers):
    """Register probes of the RTL, each under an instance path that exists."""
    found = []
    for name, clock in registers:
        module = design.modules[top]
        for part in name.split(".")[:-1]:
            kinds = [i.kind for i in module.instances if i.name == part]
            if len(kinds) != 1 or kinds[0] not in design.modules:
                raise ScanError(f"register {name}: {module.name} has no instance {part}")
            module = design.modules[kinds[0]]
        found.append(("register", name, "dut." + name, clock, None))
    return found


def netlist_registers(design, top, registers, mapped, register_map):
    """Register probes of a flat netlist: the flop whose Q drives the net named after the register,
    or for a mapped register the flop that the map names."""
    module = design.modules[top]
    found = []
    for name, clock in registers + mapped:
        if (name, clock) in mapped:
            if name not in register_map:
                raise ScanError(f"register {name} is not in the register map")
            instance = register_map[name]
            cells = [i for i in module.instances if i.name in (instance, "\\" + instance)]
            if len(cells) != 1:
                raise ScanError(f"register {name}: no instance {instance} in {top}")
            cell, pin = cells[0], "Q"
            if pin not in (cell.connections or {}):
                raise ScanError(f"register {name}: {instance} has no Q connected")
        else:
            drivers = [(i, pin) for i, pin in module.net_pins.get("\\" + name, []) if design.is_output(i, pin)]
            if len(drivers) != 1:
                raise ScanError(f"register {name}: its net has {len(drivers)} drivers in {top}")
            cell, pin = drivers[0]
        if not FLOP_CELL.match(cell.kind) or pin != "Q":
            raise ScanError(f"register {name}: {cell.kind} {cell.name} pin {pin} is not a flop output Q")
        found.append(("register", name, reference([cell.name], pin), clock, None))
    return found


def read_register_map(path):
    """RTL_REGISTER<TAB>INSTANCE lines, with # at the start of a comment line."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ScanError(f"register map: {error}")
    entries = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or any(not field or re.search(r"\s", field) for field in fields):
            raise ScanError(f"{path}:{number}: not RTL_REGISTER<TAB>INSTANCE: {line}")
        if fields[0] in entries:
            raise ScanError(f"{path}:{number}: {fields[0]} is mapped twice")
        entries[fields[0]] = fields[1]
    return entries


def register_spec(text):
    name, _, clock = text.partition("=")
    if not name or not clock:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=CLOCK")
    return name, clock


def check(probes, srams, clocks):
    problems = []
    pins = [p for p in probes if p[0] == "pin"]
    gates = {p[1] for p in probes if p[0] == "gate"}
    if len(pins) != 2 * srams:
        problems.append(f"{len(pins)} SRAM clock pins found, {2 * srams} expected ({srams} macros)")
    for kind, name, _, clock, gate in probes:
        if clock not in clocks:
            problems.append(f"{name} is clocked by {clock}, not by {' or '.join(clocks)}")
        if kind == "pin" and gate is None:
            problems.append(f"{name} has no clock gate")
        elif kind == "pin" and gate not in gates:
            problems.append(f"{name} is driven by {gate}, which is not probed")
    port_gates = [p[4] for p in pins if p[4]]
    if len(set(port_gates)) != len(port_gates):
        problems.append("two SRAM clock pins share a clock gate")
    return problems


def write_include(probes, clocks, path, source):
    width = len(probes)
    lines = [f"// clock probes of {source}, written by tests/xcheck/clock_probes.py",
             f"localparam int PROBES = {width};",
             f"localparam int GATE_PROBES = {sum(p[0] == 'gate' for p in probes)};",
             f"localparam int PIN_PROBES = {sum(p[0] == 'pin' for p in probes)};"]
    for clock in clocks:
        bits = "".join("1" if p[3] == clock else "0" for p in reversed(probes))
        lines.append(f"localparam bit [PROBES-1:0] ON_{clock.upper()} = {width}'b{bits};")
    lines += ["string probe_names [PROBES] = '{",
              ",\n".join(f'  "{p[1]}"' for p in probes),
              "};",
              "wire [PROBES-1:0] probe;",
              ""]
    lines += [f"assign probe[{index}] = {p[2]};" for index, p in enumerate(probes)]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def summary(probes):
    gates = [p for p in probes if p[0] == "gate"]
    pins = [p for p in probes if p[0] == "pin"]
    port_gates = {p[4] for p in pins}
    text = (f"{len(gates)} clock gates ({len(port_gates)} on SRAM ports, {len(gates) - len(port_gates)} others), "
            f"{len(pins)} SRAM clock pins")
    registers = sum(p[0] == "register" for p in probes)
    if registers:
        text += f", {registers} register{'s' if registers > 1 else ''}"
    clocks = sorted({p[3] for p in probes})
    counts = ", ".join(f"{clock} {sum(p[3] == clock for p in gates)} gates and "
                       f"{sum(p[3] == clock for p in pins)} pins" for clock in clocks)
    return f"{text}; {counts}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources, always scanned")
    parser.add_argument("--netlist", help="probe this netlist, which must match the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="top clock port")
    parser.add_argument("--srams", type=int, required=True, help="SRAM macros the design has")
    parser.add_argument("--out", required=True, help="include file for the bench")
    parser.add_argument("--register", action="append", default=[], type=register_spec, metavar="NAME=CLOCK",
                        help="RTL register to probe; in the netlist, the flop whose Q drives its net")
    parser.add_argument("--mapped-register", action="append", default=[], type=register_spec, metavar="NAME=CLOCK",
                        help="RTL register to probe; in the netlist, the flop that --register-map names")
    parser.add_argument("--register-map", help="RTL_REGISTER<TAB>INSTANCE lines for the mapped registers")
    parser.add_argument("--gate-copies", action="store_true",
                        help="a netlist gate NAME_copyN counts as the RTL gate NAME")
    args = parser.parse_args()

    def original(name):
        return GATE_COPY.sub("", name) if args.gate_copies and name else name

    try:
        design = Design(args.rtl)
        rtl = Scan(design, args.top).probes() + rtl_registers(design, args.top, args.register + args.mapped_register)
        rtl.sort(key=lambda probe: (probe[0], probe[1]))
        problems = [f"RTL: {problem}" for problem in check(rtl, args.srams, args.clock)]
        print(f"clock probes: RTL: {summary(rtl)}")
        probes = rtl
        source = "the RTL"
        if args.netlist:
            if args.mapped_register and not args.register_map:
                raise ScanError("mapped registers and no register map")
            register_map = read_register_map(args.register_map) if args.mapped_register else {}
            design = Design([args.netlist])
            netlist = Scan(design, args.top).probes() + netlist_registers(
                design, args.top, args.register, args.mapped_register, register_map)
            netlist.sort(key=lambda probe: (probe[0], probe[1]))
            print(f"clock probes: {args.netlist}: {summary(netlist)}")
            problems += [f"netlist: {problem}" for problem in check(netlist, args.srams, args.clock)]
            ours = {(p[0], original(p[1]), p[3], original(p[4])) for p in netlist}
            theirs = {(p[0], p[1], p[3], p[4]) for p in rtl}
            for kind, name, clock, gate in sorted(theirs - ours):
                problems.append(f"netlist: no {kind} {name} ({clock}) as in the RTL")
            for kind, name, clock, gate in sorted(ours - theirs):
                problems.append(f"netlist: {kind} {name} ({clock}) is not in the RTL")
            probes = netlist
            source = args.netlist
    except ScanError as error:
        print(f"clock probes: {error}", file=sys.stderr)
        return 1

    for problem in problems:
        print(f"clock probes: {problem}", file=sys.stderr)
    if problems:
        return 1
    write_include(probes, args.clock, args.out, source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
