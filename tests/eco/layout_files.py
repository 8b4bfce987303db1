"""DEF, LEF and netlist reading for the ECO checks"""
import re
from pathlib import Path

PHYSICAL_MASTER = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
REGISTER_MASTER = re.compile(r"__s?e?df\w*_\d+$")
REPEATER_MASTER = re.compile(
    r"__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER_MASTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE_MASTER = re.compile(r"__s?dlclkp_\d+$")


class FormatError(Exception):
    pass


def plain_name(name):
    """A name as the netlist and both DEFs agree on it: no escapes, no trailing blank"""
    return name.lstrip("\\").strip().replace("\\", "")


def def_section(path, keyword):
    """Statements of a DEF section, and the count that its header declares"""
    lines = []
    declared = None
    with open(path) as stream:
        for line in stream:
            if declared is None:
                if line.startswith(keyword + " "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END " + keyword):
                break
            lines.append(line)
        else:
            raise FormatError(f"{path}: no complete {keyword} section")
    statements = [statement.strip() for statement in "".join(lines).split(";")]
    return [statement for statement in statements if statement], declared


def read_components(path):
    """name -> (master, x, y, orientation, status)"""
    statements, declared = def_section(path, "COMPONENTS")
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise FormatError(f"{path}: component not understood: {statement[:120]}")
        name, master = words[1], words[2]
        place = (None, None, None, "UNPLACED")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
                except (IndexError, ValueError):
                    raise FormatError(f"{path}: placement not understood: {statement[:120]}")
        if name in components:
            raise FormatError(f"{path}: component {name} twice")
        components[name] = (master, *place)
    if len(components) != declared:
        raise FormatError(f"{path}: {len(components)} components read, the header declares {declared}")
    return components


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """net -> [(instance or PIN, pin)], the connections ahead of the net's first option"""
    statements, declared = def_section(path, "NETS")
    nets = {}
    for statement in statements:
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise FormatError(f"{path}: net not understood: {statement[:120]}")
        connections = (words[2] if len(words) > 2 else "").split(" + ")[0]
        if connections.startswith("+"):
            connections = ""
        nets[words[1]] = CONNECTION.findall(connections)
    if len(nets) != declared:
        raise FormatError(f"{path}: {len(nets)} nets read, the header declares {declared}")
    return nets


def read_pin_directions(paths):
    """master -> {pin: direction}"""
    directions = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                directions[master] = {}
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                directions[master][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        raise FormatError("no cell in the LEF files " + " ".join(map(str, paths)))
    return directions


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def read_netlist(path, top):
    """Cells of a flat structural netlist: name -> (master, {pin: net}), and its ports"""
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise FormatError(f"{path}: no module {top}")
    finish = text.find("endmodule", start.end())
    if finish < 0:
        raise FormatError(f"{path}: module {top} has no end")
    cells = {}
    ports = {}
    for statement in text[start.end():finish].split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]", words[1])
            name = words[-1]
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[name] = words[0]
            continue
        if words[0] in ("wire", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            raise FormatError(f"{path}: assign statement, which this reader does not take: {statement[:120]}")
        match = INSTANCE.match(statement)
        if not match:
            raise FormatError(f"{path}: statement not understood: {statement[:120]}")
        pins = {pin: plain_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[plain_name(match.group(2))] = (match.group(1), pins)
    return cells, ports


def read_map(path):
    """RTL register -> layout instance, from lines 'REGISTER<tab>INSTANCE' and # comments"""
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or any(field.split() != [field] for field in fields):
                raise FormatError(f"{path}:{number}: not REGISTER<tab>INSTANCE: {line[:120]}")
            register, instance = fields
            if register in entries or instance in entries.values():
                raise FormatError(f"{path}:{number}: {register if register in entries else instance} mapped twice")
            entries[register] = instance
    if not entries:
        raise FormatError(f"{path}: no register mapped")
    return entries
