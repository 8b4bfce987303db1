"""Every layer of two GDS files of one design compared, shapes by XOR and texts by string and place"""

import argparse
import collections
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer map, for the layers' names")
args = parser.parse_args()


def fail(message):
    print(f"layer_xor: cannot compare, {message}")
    sys.exit(2)


names = {}
for line in open(args.layers):
    fields = line.split()
    if len(fields) == 4 and fields[0] != "NAME" and fields[2].isdigit() and fields[3].isdigit():
        names.setdefault((int(fields[2]), int(fields[3])), fields[0])


# Shapes outside the top cell's tree would escape the comparison, so a second top cell is refused.
def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [args.top]:
        fail(f"{path} has top cells {', '.join(tops) or 'none'}, not {args.top} alone")
    top = layout.cell(args.top)
    if top.bbox().empty():
        fail(f"{path}: {args.top} is empty")
    return layout, top


before, before_top = load(args.before)
after, after_top = load(args.after)
if before.dbu != after.dbu:
    fail(f"database units {before.dbu} and {after.dbu}")
print(f"layer_xor: before {args.before}")
print(f"layer_xor: after {args.after}")

keys = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
if not keys:
    fail("no layers")


# Texts are flattened and listed as KLayout writes them (string, transformation, size, alignment).
# The list is checked against the count, so that a string with a separator in it cannot hide a text.
def texts(layout, top, index):
    if index is None:
        return []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    collection = db.Texts(shapes)
    count = collection.count()
    listed = collection.to_s(count + 1).split(";") if count else []
    if len(listed) != count:
        fail(f"{len(listed)} texts listed of {count} on layer {layout.get_info(index)}")
    return sorted(listed)


stores = (db.DeepShapeStore(), db.DeepShapeStore())
changed = []
for key in sorted(keys):
    regions = []
    labels = []
    for (layout, top), store in zip(((before, before_top), (after, after_top)), stores):
        index = layout.find_layer(key[0], key[1])
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
        labels.append(texts(layout, top, index))

    difference = regions[0] ^ regions[1]
    shapes = difference.count()
    area = difference.area() * before.dbu * before.dbu
    label = f"{key[0]}/{key[1]}" + (f" {names[key]}" if key in names else "")
    line = f"layer {label}: shapes {regions[0].count()} and {regions[1].count()}, xor {shapes} shapes, " \
        f"{area:.3f} um2, texts {len(labels[0])} and {len(labels[1])}"
    examples = []
    if labels[0] != labels[1]:
        only_before = collections.Counter(labels[0]) - collections.Counter(labels[1])
        only_after = collections.Counter(labels[1]) - collections.Counter(labels[0])
        line += f", {sum(only_before.values())} only before, {sum(only_after.values())} only after"
        for side, extra in (("before", only_before), ("after", only_after)):
            examples += [f"    only {side}: {text}" for text in sorted(extra)[:3]]

    if shapes or examples:
        changed.append(f"{key[0]}/{key[1]}")
        line += ", DIFFERS"
    else:
        line += ", same"
    print("\n".join([line] + examples), flush=True)

if changed:
    print(f"layer_xor: differs on {len(changed)} of {len(keys)} layers: {', '.join(changed)}")
    sys.exit(1)
print(f"layer_xor: same on {len(keys)} layers")
