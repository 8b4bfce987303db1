#!/usr/bin/env python3
"""Pin branches of routed DEF nets: trim the branch of each pin a net loses, splice in new branches."""

import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
SEGMENT = re.compile(r"^(\w+)( TAPER)?\s+%s\s+%s$" % (POINT, POINT))
VIA = re.compile(r"^(\w+)( TAPER)?\s+%s\s+([A-Za-z]\w*)$" % POINT)
PATCH = re.compile(r"^(\w+)( TAPER)?\s+%s\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$" % POINT)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HALF_WIDTH = 70
VIA_PAD = 160
CLEARANCE = 200


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    """One statement of the NETS section: name, connections, properties and wiring elements."""

    def __init__(self, lines):
        self.original = lines
        self.changed = False
        text = " ".join(line.strip() for line in lines)
        if not text.endswith(";"):
            raise DefError(f"net statement without its end: {text[:80]}")
        text = text[:-1].strip()
        head, _, wiring = text.partition("+ ROUTED ")
        match = re.match(r"^-\s+(\S+)\s*(.*)$", head)
        if not match:
            raise DefError(f"unparsed net statement: {head[:80]}")
        self.name = match.group(1)
        rest = match.group(2)
        plus = rest.find("+")
        connections = rest if plus < 0 else rest[:plus]
        self.properties = "" if plus < 0 else rest[plus:].strip()
        self.connections = CONNECTION.findall(connections)
        if CONNECTION.sub("", connections).strip():
            raise DefError(f"unparsed connections of {self.name}")
        self.elements = [element.strip() for element in re.split(r"\s+NEW\s+", wiring)] if wiring else []

    def lines(self):
        if not self.changed:
            return self.original
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in self.connections)
        head = f"    - {self.name} {connections}" + (f" {self.properties}" if self.properties else "")
        if not self.elements:
            return [head + " ;"]
        body = [f"      + ROUTED {self.elements[0]}"] + [f"      NEW {element}" for element in self.elements[1:]]
        body[-1] += " ;"
        return [head] + body


def read_def(path):
    """Lines of the DEF, with the NETS section's statements parsed and their line spans."""
    lines = open(path).read().split("\n")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    except StopIteration:
        raise DefError(f"{path} has no NETS section")
    nets = {}
    order = []
    index = start + 1
    while index < end:
        if not lines[index].startswith("    - "):
            raise DefError(f"{path}:{index + 1}: unparsed line in NETS")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"{path}: net statement at line {first + 1} does not end")
        net = Net(lines[first:index + 1])
        nets[plain(net.name)] = net
        order.append(plain(net.name))
        index += 1
    return lines, start, end, nets, order


def write_def(path, lines, start, end, nets, order):
    body = []
    for name in order:
        body.extend(nets[name].lines())
    head = lines[:start] + [f"NETS {len(order)} ;"]
    open(path, "w").write("\n".join(head + body + lines[end:]))


def via_layers(name, generated):
    if name in generated:
        return generated[name]
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    raise DefError(f"via {name} of unknown layers")


def generated_vias(lines):
    vias = {}
    for line in lines:
        match = re.match(r"^\s+-\s+(\S+)\s.*\+ LAYERS (\w+) \w+ (\w+)", line)
        if match:
            vias[match.group(1)] = (match.group(2), match.group(3))
    return vias


def decode(element, generated):
    """An element as ('segment', layer, (x1, y1), (x2, y2)), ('via', bottom, top, (x, y)) or
    ('patch', layer, (x, y))."""
    match = SEGMENT.match(element)
    if match:
        layer, _, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        return ("segment", layer, (int(x1), int(y1)), (int(x2), int(y2)))
    match = VIA.match(element)
    if match:
        layer, _, x, y, name = match.groups()
        bottom, top = via_layers(name, generated)
        if layer not in (bottom, top):
            raise DefError(f"via {name} on {layer}")
        return ("via", bottom, top, (int(x), int(y)))
    match = PATCH.match(element)
    if match:
        layer, _, x, y = match.groups()[:4]
        return ("patch", layer, (int(x), int(y)))
    raise DefError(f"unparsed wiring element: {element}")


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


def touches_wiring(item, element, edges, removed):
    """Whether a patch still meets a wire or via pad of its net on its layer."""
    layer, (x, y) = item[1], item[2]
    dx1, dy1, dx2, dy2 = (int(value) for value in PATCH.match(element).groups()[4:8])
    for key, (a, b) in edges.items():
        if key in removed or layer not in (a[0], b[0]):
            continue
        half = HALF_WIDTH if a[0] == b[0] else VIA_PAD
        if (min(a[1], b[1]) - half <= x + dx2 and max(a[1], b[1]) + half >= x + dx1 and
                min(a[2], b[2]) - half <= y + dy2 and max(a[2], b[2]) + half >= y + dy1):
            return True
    return False


def trim(net, lost_boxes, kept, generated):
    """Removes, for each lost pin, the wiring from its access via to the first junction or kept pin.
    Returns the number of elements removed and the pin pairs whose parts must be joined again."""
    kept_boxes = [box for _, _, box in kept]
    decoded = [decode(element, generated) for element in net.elements]

    # graph: edges are segment pieces and vias, nodes (layer, x, y)
    nodes_by_layer = defaultdict(set)
    for item in decoded:
        if item[0] == "segment":
            nodes_by_layer[item[1]].update([item[2], item[3]])
        elif item[0] == "via":
            nodes_by_layer[item[1]].add(item[3])
            nodes_by_layer[item[2]].add(item[3])
    edges = {}
    pieces_of = defaultdict(list)
    for index, item in enumerate(decoded):
        if item[0] == "segment":
            layer, start, end = item[1], item[2], item[3]
            inner = sorted(point for point in nodes_by_layer[layer] if on_segment(point, start, end))
            chain = sorted([start, end] + inner, key=lambda point: (point[0] - start[0]) ** 2 + (point[1] - start[1]) ** 2)
            for a, b in zip(chain, chain[1:]):
                key = (index, a, b)
                edges[key] = ((layer,) + a, (layer,) + b)
                pieces_of[index].append(key)
        elif item[0] == "via":
            key = (index,)
            edges[key] = ((item[1],) + item[3], (item[2],) + item[3])
            pieces_of[index].append(key)
    adjacent = defaultdict(set)
    for key, (a, b) in edges.items():
        adjacent[a].add(key)
        adjacent[b].add(key)

    def inside(node, boxes):
        return node[0] == "li1" and any(x1 <= node[1] <= x2 and y1 <= node[2] <= y2 for x1, y1, x2, y2 in boxes)

    kept_nodes = {node for node in adjacent if inside(node, kept_boxes)}
    removed = set()
    for box in lost_boxes:
        starts = [node for node in adjacent if inside(node, [box])]
        if not starts:
            raise DefError(f"{plain(net.name)}: no wiring reaches the pin at {box}")
        for node in starts:
            while node not in kept_nodes and len(adjacent[node]) == 1:
                (key,) = adjacent[node]
                a, b = edges[key]
                other = b if a == node else a
                adjacent[a].discard(key)
                adjacent[b].discard(key)
                removed.add(key)
                node = other

    # A lost pin that the net's remaining met1 still covers could not be reached by its new net, so the
    # covering pieces go as well. Pieces left with no kept pin go with them, and the parts that still
    # hold kept pins are joined again by the wiring step, from the nearest pin pair.
    for x1, y1, x2, y2 in lost_boxes:
        for key, (a, b) in edges.items():
            if key in removed or (a[0], b[0]) not in (("met1", "met1"), ("met1", "met2")):
                continue
            # a via's met1 pad counts at its larger half size
            half = HALF_WIDTH if a[0] == b[0] else VIA_PAD
            low_x, high_x = min(a[1], b[1]) - half, max(a[1], b[1]) + half
            low_y, high_y = min(a[2], b[2]) - half, max(a[2], b[2]) + half
            if low_x <= x2 + CLEARANCE and high_x >= x1 - CLEARANCE and low_y <= y2 + CLEARANCE and high_y >= y1 - CLEARANCE:
                removed.add(key)
                adjacent[a].discard(key)
                adjacent[b].discard(key)
    # Stubs that the cuts leave are pruned back to a junction or a kept pin.
    frontier = [node for key in removed for node in edges[key]]
    while frontier:
        node = frontier.pop()
        if node in kept_nodes or len(adjacent[node]) != 1:
            continue
        (key,) = adjacent[node]
        a, b = edges[key]
        adjacent[a].discard(key)
        adjacent[b].discard(key)
        removed.add(key)
        frontier.append(b if a == node else a)

    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for key, (a, b) in edges.items():
        if key not in removed:
            parent[root(a)] = root(b)
    # a kept pin left with no wiring is a part of its own
    kept_parts = defaultdict(list)
    for inst, pin, box in kept:
        nodes = [node for node in adjacent if adjacent[node] and inside(node, [box])]
        if nodes:
            kept_parts[root(nodes[0])].append((inst, pin, nodes[0]))
        else:
            centre = ("li1", (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            kept_parts[("alone", inst, pin)].append((inst, pin, centre))
    for key, (a, b) in edges.items():
        if key not in removed and root(a) not in kept_parts:
            removed.add(key)
            adjacent[a].discard(key)
            adjacent[b].discard(key)
    joins = []
    parts = sorted(kept_parts.values(), key=len, reverse=True)
    for part in parts[1:]:
        pairs = [(abs(a[2][1] - b[2][1]) + abs(a[2][2] - b[2][2]), a, b) for a in parts[0] for b in part]
        _, a, b = min(pairs)
        joins.append(((a[0], a[1]), (b[0], b[1])))

    # rebuild: untouched elements keep their text; a segment cut in part is written as its pieces left
    elements = []
    count = 0
    for index, (element, item) in enumerate(zip(net.elements, decoded)):
        if item[0] == "patch":
            if touches_wiring(item, element, edges, removed):
                elements.append(element)
            else:
                count += 1
            continue
        pieces = pieces_of[index]
        left = [key for key in pieces if key not in removed]
        if len(left) == len(pieces):
            elements.append(element)
            continue
        count += 1
        taper = " TAPER" if " TAPER" in element.split("(")[0] else ""
        for key in left:
            (layer, x1, y1), (_, x2, y2) = edges[key]
            elements.append(f"{layer}{taper} ( {x1} {y1} ) ( {x2} {y2} )")
    net.elements = elements
    return count, joins


def read_edits(path):
    edits = defaultdict(lambda: {"connect": [], "disconnect": [], "keep": [], "new": False, "route": False})
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "new" and len(fields) == 2:
            edits[fields[1]]["new"] = True
        elif kind == "route" and len(fields) == 2:
            edits[fields[1]]["route"] = True
        elif kind == "anchor" and len(fields) == 4:
            edits[fields[1]]["anchor"] = (fields[2], fields[3])
        elif kind == "connect" and len(fields) == 4:
            edits[fields[1]]["connect"].append((fields[2], fields[3]))
        elif kind in ("disconnect", "keep") and len(fields) == 8:
            edits[fields[1]][kind].append((fields[2], fields[3], tuple(int(value) for value in fields[4:8])))
        else:
            raise DefError(f"{path}:{number}: unparsed edit line")
    return edits


def command_trim(arguments):
    lines, start, end, nets, order = read_def(arguments.def_file)
    generated = generated_vias(lines)
    edits = read_edits(arguments.edits)
    joins = []
    for name, edit in edits.items():
        if edit["new"]:
            if name in nets:
                raise DefError(f"new net {name} is in the DEF already")
            net = Net([f"    - {name} + USE SIGNAL ;"])
            net.changed = True
            nets[name] = net
            order.append(name)
        elif name not in nets:
            raise DefError(f"no net {name} in the DEF")
        net = nets[name]
        net.changed = True
        held = {(plain(inst), pin) for inst, pin in net.connections}
        for inst, pin, _ in edit["disconnect"]:
            if (inst, pin) not in held:
                raise DefError(f"{name} has no pin {inst}/{pin} to lose")
        lost = {(inst, pin) for inst, pin, _ in edit["disconnect"]}
        net.connections = [(inst, pin) for inst, pin in net.connections if (plain(inst), pin) not in lost]
        for inst, pin in edit["connect"]:
            net.connections.append((inst.replace("[", "\\[").replace("]", "\\]"), pin))
        if edit["disconnect"]:
            removed, pairs = trim(net, [box for _, _, box in edit["disconnect"]], edit["keep"], generated)
            print(f"def_branch: {name} loses {len(edit['disconnect'])} pins, {removed} wiring elements trimmed, {len(pairs)} parts to join")
            for (anchor_inst, anchor_pin), (inst, pin) in pairs:
                joins.append(f"route {name}\nanchor {name} {anchor_inst} {anchor_pin}\nconnect {name} {inst} {pin}")
    write_def(arguments.out, lines, start, end, nets, order)
    with open(arguments.joins, "w") as out:
        out.write("# parts of trimmed nets to join again, written by flow/def_branch.py\n")
        out.write("".join(join + "\n" for join in joins))
    return 0


def command_splice(arguments):
    lines, start, end, nets, order = read_def(arguments.def_file)
    _, _, _, routed, _ = read_def(arguments.routed)
    wanted = set()
    for path in arguments.edits:
        wanted.update(name for name, edit in read_edits(path).items() if edit["route"])
    # The wiring step checked that each routed net keeps its old wiring, so its wiring is taken whole.
    for name in sorted(wanted):
        if name not in routed or not routed[name].elements:
            raise DefError(f"{name} has no wiring in {arguments.routed}")
        before = len(nets[name].elements)
        nets[name].elements = routed[name].elements
        nets[name].changed = True
        print(f"def_branch: {name} has {len(routed[name].elements)} wiring elements, {before} before")
    write_def(arguments.out, lines, start, end, nets, order)
    return 0


def command_violations(arguments):
    """Counts the check's violations by net and moves each routed net that has one to its next attempt."""
    text = open(arguments.report).read()
    entries = text.count("violation type:")
    nets = defaultdict(int)
    for sources in re.findall(r"^\s*srcs:(.*)$", text, re.M):
        for name in re.findall(r"net:(\S+)", sources):
            nets[plain(name)] += 1
    if entries and not nets:
        raise DefError(f"{arguments.report}: violations without a net")
    routed = set()
    for path in arguments.edits:
        routed.update(name for name, edit in read_edits(path).items() if edit["route"])
    others = sorted(set(nets) - routed)
    if others:
        raise DefError(f"violations on nets the patch did not route: {', '.join(others)}")
    attempts = {}
    try:
        for line in open(arguments.attempts):
            if line.strip() and not line.startswith("#"):
                name, count = line.split("\t")
                attempts[name] = int(count)
    except FileNotFoundError:
        pass
    for name in nets:
        attempts[name] = attempts.get(name, 0) + 1
    with open(arguments.attempts, "w") as out:
        out.write("# branch attempts of the S-A1 wiring step, written by flow/def_branch.py\n")
        out.write("".join(f"{name}\t{count}\n" for name, count in sorted(attempts.items())))
    for name, count in sorted(nets.items()):
        print(f"def_branch: {name} has {count} violations, attempt {attempts[name] + 1} next")
    print(f"def_branch: {entries} violations on {len(nets)} nets")
    return 2 if entries else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trimming = commands.add_parser("trim", help="apply the edits' connections and trim lost pins' branches")
    trimming.add_argument("--def", dest="def_file", required=True)
    trimming.add_argument("--edits", required=True)
    trimming.add_argument("--out", required=True)
    trimming.add_argument("--joins", required=True, help="edits that join the parts of trimmed nets")
    splicing = commands.add_parser("splice", help="append the routed nets' new wiring")
    splicing.add_argument("--def", dest="def_file", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--edits", required=True, nargs="+")
    splicing.add_argument("--out", required=True)
    checking = commands.add_parser("violations", help="route check's violations by net, and the next attempts")
    checking.add_argument("--report", required=True)
    checking.add_argument("--edits", required=True, nargs="+")
    checking.add_argument("--attempts", required=True)
    arguments = parser.parse_args()
    try:
        command = {"trim": command_trim, "splice": command_splice, "violations": command_violations}[arguments.command]
        return command(arguments)
    except DefError as error:
        print(f"def_branch: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
