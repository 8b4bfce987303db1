"""A copy of a GDS with the top cell's first shape on one layer moved east of the die, for the self-test"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="layer/datatype")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
layer, datatype = map(int, args.layer.split("/"))
index = layout.find_layer(layer, datatype)
if top is None or index is None or top.shapes(index).is_empty():
    print(f"move_shape: {args.gds} has no shape of {args.top} on {args.layer}")
    sys.exit(2)

# Off the die the moved shape can't hide under another, so the layer's area changes for certain.
shape = next(iter(top.shapes(index).each()))
before = shape.to_s()
shape.transform(db.Trans(top.bbox().width() + 10000, 0))
layout.write(args.out)
print(f"move_shape: {before} on {args.layer} moved to {shape.to_s()}")
