"""Digests of a level's final layout, and a comparison of two sets of them"""

import argparse
import hashlib
import json
import os
import re
import sys

SHA = "[0-9a-f]{64}"
LINE_FORMS = [
    ("def", re.compile(rf"^(\w+) def sha256 ({SHA})$")),
    ("gds", re.compile(r"^(\w+) gds top (\S+) dbu ([0-9.e-]+) layers (\d+)$")),
    ("layer", re.compile(rf"^(\w+) layer (\d+)/(\d+) polygons (\d+) texts (\d+) sha256 ({SHA})$")),
]


class Unreadable(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# layout digests

# The layer is flattened from the top cell and merged, so that neither the order of its shapes nor
# the way they are cut into polygons changes the digest. KLayout keeps every polygon normalized (the
# hull from its lowest left point, the holes sorted), so a merged polygon's text depends on its area
# alone, and the sorted texts on the layer's.
def layer_lines(level, layout, top, index):
    import klayout.db as db

    merged = db.Region(top.begin_shapes_rec(index)).merged()
    polygons = sorted(polygon.to_s() for polygon in merged.each())
    del merged
    texts = sorted(json.dumps([text.string, str(text.trans), text.size, text.font, str(text.halign),
                               str(text.valign)]) for text in db.Texts(top.begin_shapes_rec(index)).each())
    if not polygons and not texts:
        return None
    digest = hashlib.sha256()
    for kind, items in (("polygon", polygons), ("text", texts)):
        for item in items:
            digest.update(f"{kind} {item}\n".encode())
    info = layout.get_info(index)
    return f"{level} layer {info.layer}/{info.datatype} polygons {len(polygons)} texts {len(texts)} " \
        f"sha256 {digest.hexdigest()}"


def layout_lines(level, stem, top_name):
    import klayout.db as db

    missing = [path for path in (f"{stem}.def", f"{stem}.gds") if not os.path.isfile(path)]
    if missing:
        raise Unreadable(f"missing {' '.join(missing)}")
    lines = [f"{level} def sha256 {file_sha256(stem + '.def')}"]

    layout = db.Layout()
    try:
        layout.read(f"{stem}.gds")
    except RuntimeError as error:
        raise Unreadable(f"GDS not read, {stem}.gds: {str(error).splitlines()[0]}")

    # Shapes outside the top cell's tree would escape the digest, so a second top cell is refused.
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise Unreadable(f"GDS not read, {stem}.gds has top cells {', '.join(tops) or 'none'}, not {top_name} alone")
    top = layout.cell(top_name)

    layers = []
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        line = layer_lines(level, layout, top, index)
        if line:
            layers.append(line)
    if not layers:
        raise Unreadable(f"GDS not read, {stem}.gds has no shapes under {top_name}")
    lines.append(f"{level} gds top {top_name} dbu {layout.dbu:g} layers {len(layers)}")
    return lines + layers


# digest files

def read_digests(path):
    """Every level of a digest file, as {level: {"def": sha, "gds": (top, dbu), "layers": {key: entry}}}"""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"digests not read, {error}")
    levels = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#"):
            continue
        for kind, form in LINE_FORMS:
            match = form.match(line)
            if match:
                break
        else:
            raise Unreadable(f"{path}, line {number} not read: {line!r}")
        level = levels.setdefault(match[1], {"def": None, "gds": None, "layers": {}})
        if kind == "layer":
            key = f"{match[2]}/{match[3]}"
            if key in level["layers"]:
                raise Unreadable(f"{path}, line {number}: layer {key} of {match[1]} twice")
            level["layers"][key] = (int(match[4]), int(match[5]), match[6])
        elif level[kind] is not None:
            raise Unreadable(f"{path}, line {number}: a second {kind} line for {match[1]}")
        else:
            level[kind] = match[2] if kind == "def" else (match[2], match[3], int(match[4]))
    for name, level in levels.items():
        if level["def"] is None or level["gds"] is None:
            raise Unreadable(f"{path}: {name} has no {'def' if level['def'] is None else 'gds'} line")
        if level["gds"][2] != len(level["layers"]):
            raise Unreadable(f"{path}: {name} names {level['gds'][2]} layers and lists {len(level['layers'])}")
    if not levels:
        raise Unreadable(f"{path}: no level")
    return levels


def layer_names(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"layer map not read, {error}")
    names = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] != "NAME" and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault(f"{fields[2]}/{fields[3]}", fields[0])
    return names


def compare(released, current, level, names):
    """Report lines and a summary of one level of the release against one layout's digests"""
    lines = []
    same_def = released["def"] == current["def"]
    lines.append(f"def: released {released['def'][:16]}, here {current['def'][:16]}, {'same' if same_def else 'DIFFERS'}")

    changed = []
    if released["gds"][:2] != current["gds"][:2]:
        lines.append(f"gds: released top {released['gds'][0]} dbu {released['gds'][1]}, "
                     f"here top {current['gds'][0]} dbu {current['gds'][1]}, DIFFERS")
        changed.append("top cell or database unit")

    keys = sorted(set(released["layers"]) | set(current["layers"]), key=lambda key: tuple(map(int, key.split("/"))))
    for key in keys:
        label = f"{key} {names[key]}" if key in names else key
        old = released["layers"].get(key)
        new = current["layers"].get(key)
        if old is None:
            lines.append(f"layer {label}: not in the release, here {new[0]} polygons {new[1]} texts, DIFFERS")
        elif new is None:
            lines.append(f"layer {label}: released {old[0]} polygons {old[1]} texts, not here, DIFFERS")
        else:
            verdict = "same" if old == new else "DIFFERS"
            lines.append(f"layer {label}: released {old[0]} polygons {old[1]} texts, "
                         f"here {new[0]} polygons {new[1]} texts, {verdict}")
        if old is None or new is None:
            changed.append(f"{label} ({'not in the release' if old is None else 'not here'})")
        elif old != new:
            changed.append(label)

    gds = f"GDS same on {len(keys)} layers" if not changed else \
        f"GDS differs on {len(changed)} of {len(keys)} layers: {', '.join(changed)}"
    summary = f"{level}: DEF {'same' if same_def else 'differs'}, {gds}"
    return lines, summary, same_def and not changed


# commands

def command_digest(args):
    lines = layout_lines(args.level, args.layout, args.top)
    partial = args.out + ".new"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    read_digests(partial)
    os.replace(partial, args.out)
    print(f"{args.level}: {len(lines) - 2} layers of {args.layout}.gds digested into {args.out}")
    return 0


def command_join(args):
    levels = []
    parts = []
    for path in args.parts:
        names = list(read_digests(path))
        if len(names) != 1 or names[0] in levels:
            raise Unreadable(f"{path} holds {', '.join(names)}, not one level of its own")
        levels += names
        parts.append(open(path).read())
    named = levels[0] if len(levels) == 1 else f"{', '.join(levels[:-1])} and {levels[-1]}"
    header = [
        f"# Final layouts of {named} from a build of commit {args.commit}",
        "# Written by tests/release/layout_digest.py with",
        f"#   {args.command}",
        "# Each level has the SHA-256 of its DEF and, for each GDS layer/datatype that holds a shape, the",
        "# count and SHA-256 of its merged polygons and of its texts, flattened from the top cell.",
    ]
    partial = args.out + ".new"
    with open(partial, "w") as stream:
        stream.write("\n".join(header) + "\n" + "".join(parts))
    if sorted(read_digests(partial)) != sorted(levels):
        raise Unreadable(f"{partial} does not read back as {', '.join(levels)}")
    os.replace(partial, args.out)
    print(f"layout_digest: {', '.join(levels)} written to {args.out}")
    return 0


def command_compare(args):
    released = read_digests(args.release)
    if args.level not in released:
        raise Unreadable(f"{args.release} has no level {args.level}")
    current = read_digests(args.current)
    if len(current) != 1:
        raise Unreadable(f"{args.current} holds {len(current)} levels, not one")
    lines, summary, same = compare(released[args.level], next(iter(current.values())), args.level,
                                   layer_names(args.layers))
    print(f"{args.level}: {args.current} against {args.release}")
    print("\n".join(lines))
    print(summary)
    return 0 if same else 1


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="action", required=True)
digest = commands.add_parser("digest", help="digests of one level's final DEF and GDS")
digest.add_argument("--level", required=True)
digest.add_argument("--layout", required=True, help="the DEF and GDS without their extension")
digest.add_argument("--top", required=True)
digest.add_argument("--out", required=True)
join = commands.add_parser("join", help="one digest file of several levels, with its header")
join.add_argument("--out", required=True)
join.add_argument("--commit", required=True)
join.add_argument("--command", required=True, help="the command that wrote it, for the header")
join.add_argument("parts", nargs="+")
check = commands.add_parser("compare", help="one level of a digest file against one layout's digests")
check.add_argument("--release", required=True)
check.add_argument("--level", required=True)
check.add_argument("--current", required=True)
check.add_argument("--layers", required=True, help="the kit's KLayout layer map, for the layers' names")
args = parser.parse_args()

try:
    sys.exit({"digest": command_digest, "join": command_join, "compare": command_compare}[args.action](args))
except Unreadable as error:
    print(f"{args.level}: {error}" if hasattr(args, "level") else f"layout_digest: {error}")
    sys.exit(2)
