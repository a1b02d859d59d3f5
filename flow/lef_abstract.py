import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Close the layout tool's abstract of the block for the chip.")
parser.add_argument("--lef", required=True, help="abstract as the layout tool wrote it")
parser.add_argument("--tech", required=True, help="the kit's technology LEF")
parser.add_argument("--keepout", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--halo", type=float, nargs=2, required=True, metavar=("WEST", "SOUTH"),
                    help="strips along the keep-out's west and south edges that the cells beside it reach into")
parser.add_argument("--cover", nargs="+", required=True, help="layers blocked over the whole outline")
parser.add_argument("--chip", nargs="+", required=True, help="layers that belong to the chip alone")
parser.add_argument("--out", required=True)
args = parser.parse_args()

UNIT = 1000


def fail(message):
    sys.exit(f"lef abstract: {message}")


def to_box(numbers):
    x0, y0, x1, y1 = (round(float(value) * UNIT) for value in numbers)
    return db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def microns(value):
    return f"{value / UNIT:.3f}".rstrip("0").rstrip(".")


try:
    with open(args.tech) as channel:
        tech = channel.read()
    with open(args.lef) as channel:
        lines = channel.read().splitlines()
except OSError as error:
    fail(error)

# routing and cut layers of the kit, bottom up
layers = []
pitches = {}
for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, re.M | re.S):
    kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
    if kind and kind.group(1) in ("ROUTING", "CUT"):
        layers.append(name)
    pitch = re.search(r"^\s*PITCH\s+([0-9.]+)", body, re.M)
    if pitch:
        pitches[name] = round(float(pitch.group(1)) * UNIT)
for name in args.cover + args.chip:
    if name not in layers:
        fail(f"{name} is no routing or cut layer of {args.tech}")
for name in args.cover:
    if name not in pitches:
        fail(f"{name} has no pitch in {args.tech}")
owned = [name for name in layers if name not in args.chip]

# macro header, pins and obstructions
size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
             if re.match(r"\s*SIZE\s", line)), None)
if not size:
    fail(f"{args.lef} has no SIZE")
outline = to_box([0, 0, size.group(1), size.group(2)])
for line in lines:
    origin = re.match(r"\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", line)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{args.lef} has an origin away from 0 0")
keepout = to_box(args.keepout)
if not outline.contains(keepout.p1) or not outline.contains(keepout.p2) or keepout.empty():
    fail(f"the keep-out {args.keepout} is not inside the outline")
if keepout.right != outline.right or keepout.top != outline.top:
    fail(f"the keep-out {args.keepout} is not the outline's north-east corner")
west, south = (round(value * UNIT) for value in args.halo)
corner = db.Box(keepout.left + west, keepout.bottom + south, keepout.right, keepout.top)
if west < 0 or south < 0 or corner.empty():
    fail(f"the halo {args.halo} leaves nothing of the keep-out")

head, pins, obstructions, tail = [], [], [], []
section = head
pin_name = None
for line in lines:
    stripped = line.strip()
    if section is head and stripped.startswith("PIN "):
        section = pins
    if section is pins and stripped == "OBS":
        section = obstructions
        continue
    if section in (pins, head) and stripped == "END bsu":
        section = tail
    if section is obstructions and stripped == "END":
        section = tail
        continue
    section.append(line)
if not pins:
    fail(f"{args.lef} has no pins")

# pins without the chip's layers
kept = []
pin_shapes = {}
layer = None
shapes_of_pin = 0
for line in pins:
    stripped = line.strip()
    words = stripped.rstrip(";").split()
    if stripped.startswith("PIN "):
        pin_name = words[1]
        shapes_of_pin = 0
    elif stripped.startswith("END ") and words[1] == pin_name:
        if not shapes_of_pin:
            fail(f"pin {pin_name} has no shape off the chip's layers")
    elif stripped.startswith("LAYER "):
        layer = words[1]
        if layer in args.chip:
            continue
    elif stripped.startswith("RECT"):
        if layer in args.chip:
            continue
        shapes_of_pin += 1
        box = to_box(words[-4:])
        if box.overlaps(corner):
            fail(f"pin {pin_name} lies in the chip's corner on {layer}")
        pin_shapes.setdefault(layer, []).append((pin_name, box))
    elif stripped.startswith("POLYGON"):
        fail(f"pin {pin_name} has a polygon, which this script does not take")
    elif stripped == "END" and layer in args.chip:
        layer = None
    kept.append(line)

written = {}
layer = None
for line in obstructions:
    words = line.strip().rstrip(";").split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        written.setdefault(layer, db.Region()).insert(to_box(words[-4:]))
    elif words[0] == "POLYGON":
        values = [round(float(value) * UNIT) for value in words[1:]]
        points = [db.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)]
        written.setdefault(layer, db.Region()).insert(db.Polygon(points))
    else:
        fail(f"unexpected obstruction line: {line.strip()}")


# pin access
# A pin on a covered layer is opened across its own depth and one pitch
# to each side, so the chip reaches it from outside the outline.
def opening(box, pitch):
    if box.left == outline.left or box.right == outline.right:
        grown = box.enlarged(0, pitch)
    elif box.bottom == outline.bottom or box.top == outline.top:
        grown = box.enlarged(pitch, 0)
    else:
        return None
    return grown & outline


# obstructions
# Metal1 to Metal5 are closed over the whole outline and the other layers
# keep what the block writes. The halo strips are closed on every layer that
# the block owns and the rest of the keep-out is left to the chip. What the
# layout writes there is its own blockage of the keep-out, and the read-back
# of the GDS shows that nothing is drawn in it.
blocked = {}
for name in owned:
    region = db.Region(outline) if name in args.cover else written.get(name, db.Region()).dup()
    region.insert(keepout)
    region -= db.Region(corner)
    for pin, box in pin_shapes.get(name, []):
        if name in args.cover:
            cut = opening(box, pitches[name])
            if cut is None:
                fail(f"pin {pin} on {name} does not lie on the outline")
        else:
            cut = box
        region -= db.Region(cut)
    region.merge()
    if not region.is_empty():
        blocked[name] = region

output = [f"# closed by flow/lef_abstract.py from {args.lef}"] + list(head) + kept + ["  OBS"]
for name in owned:
    if name not in blocked:
        continue
    output.append(f"    LAYER {name} ;")
    for piece in blocked[name].decompose_trapezoids_to_region().each():
        if not piece.is_box():
            fail(f"an obstruction on {name} is not a rectangle")
        box = piece.bbox()
        output.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
output.append("  END")
output += tail

with open(args.out, "w") as channel:
    channel.write("\n".join(output) + "\n")
print(f"lef abstract: {args.out}, {sum(len(shapes) for shapes in pin_shapes.values())} pin shapes, "
      f"obstructions on {', '.join(blocked)}")
