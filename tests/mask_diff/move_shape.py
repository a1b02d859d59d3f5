import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a layout with one top-level wire moved.")
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="bsu")
parser.add_argument("--layer", default="30/0", help="layer/datatype of the wire")
parser.add_argument("--dx", type=float, default=0.05, help="offset in um")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"move shape: {args.gds} has no cell {args.top}")
number, datatype = (int(field) for field in args.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"move shape: {args.gds} has no layer {args.layer}")

# lowest, then leftmost wire, so the choice does not depend on shape order
wires = [shape for shape in top.shapes(index).each(db.Shapes.SPaths)]
if not wires:
    sys.exit(f"move shape: no wire on {args.layer} in {args.top}")
wire = min(wires, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().top, shape.bbox().right))

offset = round(args.dx / layout.dbu)
print(f"move shape: {args.layer} wire {wire.path} moved by {offset} dbu in x")
wire.transform(db.Trans(offset, 0))
layout.write(args.out)
