import argparse
import fnmatch
import math
import os
import re
import sys

parser = argparse.ArgumentParser(description="Read back the hand-off views of the block.")
commands = parser.add_subparsers(dest="command", required=True)
files = commands.add_parser("files", help="abstract, netlists, Liberty, SPEF, SDC and GDS against each other")
files.add_argument("--views", required=True)
files.add_argument("--floorplan", required=True, help="the floorplan script, for pin sides, layers and the core")
files.add_argument("--settings", help="flow settings that the floorplan sources, whose outline numbers win")
files.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                   help="frozen die outline that the abstract's SIZE must equal")
files.add_argument("--tech", required=True, help="the kit's technology LEF")
files.add_argument("--macro-lefs", nargs="+", required=True)
files.add_argument("--map", required=True, help="the kit's LEF/DEF layer map for KLayout")
files.add_argument("--cover", nargs="+", required=True, help="layers the abstract must close over the outline")
files.add_argument("--chip", nargs="+", required=True, help="layers that belong to the chip alone")
files.add_argument("--halo", type=float, nargs=2, required=True, metavar=("WEST", "SOUTH"),
                   help="strips along the keep-out's west and south edges that the block may reach into")
files.add_argument("--corners", nargs="+", required=True)
files.add_argument("--modes", nargs="+", required=True)
files.add_argument("--wrapper", required=True, help="netlist written for the timing read-back")
files.add_argument("--constant-outputs", nargs="+", default=[], metavar="PORT",
                   help="outputs tied off in the block, which have no timing arc")
corners = commands.add_parser("corners", help="figures of the timing read-back, slowest corner first")
corners.add_argument("figures", nargs="+")
args = parser.parse_args()

misses = []


def miss(message):
    misses.append(message)
    print(f"MISS {message}")


def finish(summary):
    if misses:
        sys.exit(f"check views: {len(misses)} misses")
    print(f"check views: {summary}")


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        sys.exit(f"check views: {error}")


# corners in order
# Each figure of the timing read-back must grow from the fast corner to the
# slow one; a view that took another corner's arcs shows up here.
if args.command == "corners":
    table = []
    for path in args.figures:
        line = read(path).strip()
        fields = dict(re.findall(r"(\w+) (\S+)", line))
        if "corner" not in fields or len(fields) < 2:
            sys.exit(f"check views: {path} holds no figures")
        table.append(fields)
    names = [key for key in table[0] if key != "corner"]
    for name in names:
        try:
            values = [float(fields[name]) for fields in table]
        except (KeyError, ValueError):
            sys.exit(f"check views: figure {name} is missing or unreadable in a corner")
        print(f"{name}: " + ", ".join(f"{fields['corner']} {value:.4f}" for fields, value in zip(table, values)))
        if any(slower <= faster for slower, faster in zip(values, values[1:])):
            miss(f"{name} does not fall from {table[0]['corner']} to {table[-1]['corner']}")
    finish(f"{len(names)} figures in corner order")
    sys.exit(0)

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"check views: the klayout module is missing ({error})")

UNIT = 1000
views = args.views


def to_box(numbers):
    x0, y0, x1, y1 = (round(float(value) * UNIT) for value in numbers)
    return db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(value) for value in width)
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# netlist ports
def netlist_ports(path):
    text = read(path)
    module = re.search(r"^module bsu\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check views: {path} has no module bsu")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        direction = match.group(1)
        width = (match.group(2), match.group(3)) if match.group(2) else None
        for name in match.group(4).split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        miss(f"{path}: the port list and the declarations differ in {sorted(listed ^ declared)[:5]}")
    return ports, text


# abstract
lef = read(os.path.join(views, "bsu.lef"))
macro = re.search(r"^MACRO bsu\s*\n(.*?)^END bsu", lef, re.M | re.S)
if not macro:
    sys.exit("check views: bsu.lef has no macro bsu")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
if not size:
    sys.exit("check views: bsu.lef has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
outline = to_box([0, 0, width, height])
if not re.search(r"^\s*CLASS BLOCK\s*;", macro.group(1), re.M):
    miss("bsu.lef: the macro is not of class BLOCK")

pins = {}
pin_shapes = {}
for name, body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", macro.group(1), re.M | re.S):
    direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
    use = re.search(r"^\s*USE (\w+)", body, re.M)
    pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
    layer = None
    for line in body.splitlines():
        words = line.strip().rstrip(";").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pin_shapes.setdefault(name, []).append((layer, to_box(words[-4:])))
        elif words[:1] == ["POLYGON"]:
            miss(f"bsu.lef: pin {name} has a polygon, which this check does not read")
    if name not in pin_shapes:
        miss(f"bsu.lef: pin {name} has no shape")

obstructions = {}
body = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", macro.group(1), re.M | re.S)
if not body:
    miss("bsu.lef: no obstructions")
else:
    layer = None
    for line in body.group(1).splitlines():
        words = line.strip().rstrip(";").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, db.Region()).insert(to_box(words[-4:]))
        elif words:
            miss(f"bsu.lef: obstruction line not read: {line.strip()}")

tech = read(args.tech)
owned = []
for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech, re.M | re.S):
    kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
    if kind and kind.group(1) in ("ROUTING", "CUT") and name not in args.chip:
        owned.append(name)

def snap(value, step):
    return math.floor(value / step + 1e-9) * step


# outline, core and keep-out from the floorplan
# The keep-out is snapped to the site and the row as the floorplan does it.
floorplan = read(args.floorplan)
numbers = {}
for name in ("core_width", "core_height", "site_width", "row_height"):
    found = re.search(rf"^set {name} ([0-9.]+)\s*$", floorplan, re.M)
    if not found:
        sys.exit(f"check views: {args.floorplan} does not set {name}")
    numbers[name] = float(found.group(1))

# A settings file is sourced after these lines and before the margins are
# derived, so its numbers stand in for the floorplan's own.
if args.settings:
    settings = read(args.settings)
    taken = []
    for name in ("core_width", "core_height", "site_width", "row_height"):
        lines = re.findall(rf"^\s*set {name}\s+(.*?)\s*$", settings, re.M)
        if not lines:
            continue
        if len(lines) > 1 or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", lines[0]):
            sys.exit(f"check views: {args.settings} sets {name} in a way this check does not read")
        numbers[name] = float(lines[0])
        taken.append(name)
    if "core_width" not in taken or "core_height" not in taken:
        sys.exit(f"check views: {args.settings} gives no core outline")
    print(f"outline numbers from {args.settings}: " + ", ".join(f"{name} {numbers[name]}" for name in taken))
for name, step in (("margin_x", "site_width"), ("margin_y", "row_height")):
    found = re.search(rf"^set {name} \[expr {{(\d+) \* \${step}}}\]", floorplan, re.M)
    if not found:
        sys.exit(f"check views: {args.floorplan} does not set {name} in {step}s")
    numbers[name] = int(found.group(1)) * numbers[step]
margin_x, margin_y = numbers["margin_x"], numbers["margin_y"]
for size_name, value, core, margin in (("width", width, numbers["core_width"], margin_x),
                                       ("height", height, numbers["core_height"], margin_y)):
    if abs(value - core - 2 * margin) > 0.0005:
        miss(f"bsu.lef: the {size_name} {value} um is not the floorplan's core and margins")
if args.outline:
    frozen = to_box([0, 0] + args.outline)
    if outline != frozen:
        miss(f"bsu.lef: SIZE {size.group(1)} BY {size.group(2)} is not the frozen outline "
             f"{args.outline[0]:g} BY {args.outline[1]:g}")
    else:
        print(f"outline {size.group(1)} BY {size.group(2)}, the frozen outline")
keepout_left = snap(margin_x + numbers["core_width"] * 4 / 5, numbers["site_width"])
keepout_bottom = margin_y + numbers["core_height"] - snap(numbers["core_height"] / 4, numbers["row_height"])
keepout = to_box([keepout_left, keepout_bottom, width, height])
open_corner = db.Box(keepout.left + round(args.halo[0] * UNIT), keepout.bottom + round(args.halo[1] * UNIT),
                     keepout.right, keepout.top)
print(f"keep-out {keepout.to_dtype(1 / UNIT)}, open to the chip {open_corner.to_dtype(1 / UNIT)}")

# the chip's corner open on every layer
for name in owned:
    inside = obstructions.get(name, db.Region()) & db.Region(open_corner)
    if not inside.is_empty():
        miss(f"bsu.lef: obstruction on {name} in the chip's corner, at {inside.bbox().to_dtype(1 / UNIT)}")
for pin, shapes in pin_shapes.items():
    for layer, box in shapes:
        if box.overlaps(open_corner):
            miss(f"bsu.lef: pin {pin} lies in the chip's corner on {layer}")
for name in args.chip:
    if name in obstructions:
        miss(f"bsu.lef: obstructions on {name}, which belongs to the chip")
    for pin, shapes in pin_shapes.items():
        if any(layer == name for layer, box in shapes):
            miss(f"bsu.lef: pin {pin} has a shape on {name}, which belongs to the chip")

# signal pins by side and layer
sides = {}
for side in ("north", "west", "east", "south"):
    found = re.search(rf"^set {side} \[ports \{{([^}}]*)\}}\]", floorplan, re.M)
    if not found:
        sys.exit(f"check views: {args.floorplan} gives no pins for the {side} side")
    sides[side] = found.group(1).split()
layers = re.search(r"^place_pins .*-hor_layers (\S+) -ver_layers (\S+)", floorplan, re.M)
if not layers:
    sys.exit(f"check views: {args.floorplan} has no place_pins with its layers")
side_layer = {"west": layers.group(1), "east": layers.group(1), "north": layers.group(2), "south": layers.group(2)}
edges = {"north": lambda box: box.top == outline.top, "south": lambda box: box.bottom == outline.bottom,
         "west": lambda box: box.left == outline.left, "east": lambda box: box.right == outline.right}

signal_pins = {name for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
for name in sorted(signal_pins):
    side = next((side for side, patterns in sides.items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if side is None:
        miss(f"bsu.lef: pin {name} has no side in the floorplan")
        continue
    for layer, box in pin_shapes.get(name, []):
        if layer != side_layer[side] or not edges[side](box):
            miss(f"bsu.lef: pin {name} is not on the {side} edge on {side_layer[side]}")
            break
    if side == "east" and any(box.top > keepout.bottom for layer, box in pin_shapes.get(name, [])):
        miss(f"bsu.lef: pin {name} lies beside the keep-out")

# supply pins
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if pins.get(name, (None, None))[1] != use:
        miss(f"bsu.lef: no {use.lower()} pin {name}")
        continue
    layers_used = {layer for layer, box in pin_shapes[name]}
    if layers_used != {"TopMetal1"}:
        miss(f"bsu.lef: {name} lies on {sorted(layers_used)}, not on TopMetal1 alone")

# Metal1 to Metal5 closed but for the pin openings and the chip's corner
# An opening may reach 1 um around its pin and no further.
for name in args.cover:
    open_area = db.Region(outline) - db.Region(open_corner) - obstructions.get(name, db.Region())
    allowed = db.Region()
    for pin, shapes in pin_shapes.items():
        for layer, box in shapes:
            if layer == name:
                allowed.insert(box.enlarged(UNIT, UNIT))
    stray = open_area - allowed
    if not stray.is_empty():
        miss(f"bsu.lef: {name} is open away from the pins, as at {stray.bbox().to_dtype(1 / UNIT)}")

# netlists against the abstract
pg_ports, pg_text = netlist_ports(os.path.join(views, "bsu_pg.v"))
ports, text = netlist_ports(os.path.join(views, "bsu.v"))
lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
for label, netlist, expected in (("bsu_pg.v", pg_ports, set(pins)), ("bsu.v", ports, signal_pins)):
    for name in sorted(expected - set(netlist)):
        miss(f"{label}: pin {name} of the LEF is not a port of the netlist")
    for name in sorted(set(netlist) - expected):
        miss(f"{label}: port {name} of the netlist is missing from the LEF")
    for name in sorted(expected & set(netlist)):
        if lef_directions.get(pins[name][0]) != netlist[name]:
            miss(f"{label}: {name} is {netlist[name]} in the netlist and {pins[name][0]} in the LEF")
for supply in ("VDD", "VSS"):
    if not re.search(rf"\.{supply}\({supply}\)", pg_text):
        miss(f"bsu_pg.v: no cell connects to {supply}")

# constant outputs
# Each must be driven by a tie cell, directly or through buffers.
constant = set(args.constant_outputs)
for name in sorted(constant - {name for name, direction in ports.items() if direction == "output"}):
    miss(f"bsu.v: {name} is given as a constant output but is no output of bsu")
if constant:
    cells_on = {}
    body = re.search(r"^module bsu\b.*?^endmodule", text, re.M | re.S).group(0)
    for master, _, pins_text in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins_text))
        for net in connections.values():
            cells_on.setdefault(net, []).append((master, connections))

    def tied(net, depth=4):
        for master, connections in cells_on.get(net, []):
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                return True
            if re.fullmatch(r"sg13g2_buf_\d+", master) and connections.get("X") == net and depth:
                return tied(connections.get("A"), depth - 1)
        return False

    untied = sorted(name for name in constant if not tied(name))
    for name in untied:
        miss(f"bsu.v: {name} is given as a constant output but is not driven by a tie cell")
    if not untied:
        print(f"constant outputs {', '.join(sorted(constant))}: tied off in bsu.v")

# Liberty of each corner
outline_area = width * height
corner_supply = {"slow": (1.08, 125), "typ": (1.2, 25), "fast": (1.32, -40)}
for corner in args.corners:
    liberty = read(os.path.join(views, f"bsu_{corner}.lib"))
    library = re.search(r"^library \((\S+)\)", liberty, re.M)
    if not library or library.group(1) != f"bsu_{corner}":
        miss(f"bsu_{corner}.lib: the library is not named bsu_{corner}")
    voltage = re.search(r"^\s*nom_voltage : ([0-9.]+);", liberty, re.M)
    temperature = re.search(r"^\s*nom_temperature : (-?[0-9.]+);", liberty, re.M)
    if not voltage or not temperature or corner not in corner_supply \
            or (float(voltage.group(1)), float(temperature.group(1))) != corner_supply[corner]:
        miss(f"bsu_{corner}.lib: the supply or temperature is not that of the {corner} corner")
    cell = re.search(r'^  cell \("bsu"\) \{\s*\n((?:    \S.*\n)+)', liberty, re.M)
    if not cell:
        miss(f"bsu_{corner}.lib: no cell bsu")
        continue
    area = re.search(r"^\s*area : ([0-9.]+);", cell.group(1), re.M)
    if not area or abs(float(area.group(1)) - outline_area) > 0.01:
        miss(f"bsu_{corner}.lib: the area is not the outline's {outline_area:.2f} um2")
    leakage = re.search(r"^\s*cell_leakage_power : ([0-9.eE+-]+);", cell.group(1), re.M)
    if not leakage or float(leakage.group(1)) <= 0:
        miss(f"bsu_{corner}.lib: no leakage")
    lib_pins = dict(re.findall(r'^\s*pin\("([^"]+)"\) \{\s*\n\s*direction : (\w+);', liberty, re.M))
    for name in sorted(signal_pins - set(lib_pins)):
        miss(f"bsu_{corner}.lib: pin {name} of the LEF is missing")
    for name in sorted(set(lib_pins) - signal_pins):
        miss(f"bsu_{corner}.lib: pin {name} is not in the LEF")
    for name in sorted(signal_pins & set(lib_pins)):
        if lef_directions.get(pins[name][0]) != lib_pins[name]:
            miss(f"bsu_{corner}.lib: {name} is {lib_pins[name]}, the LEF says {pins[name][0]}")
    for clock in ("clk", "hclk"):
        if not re.search(rf'pin\("{clock}"\) \{{\s*\n\s*direction : input;\s*\n\s*clock : true;', liberty):
            miss(f"bsu_{corner}.lib: {clock} is not a clock pin")
    starts = [(found.start(), found.group(1)) for found in re.finditer(r'^\s*pin\("([^"]+)"\) \{', liberty, re.M)]
    untimed = set()
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(liberty)
        if lib_pins.get(name) == "output" and not re.search(r"^\s*timing\s*\(\s*\)", liberty[start:end], re.M):
            untimed.add(name)
    for name in sorted(untimed - constant):
        miss(f"bsu_{corner}.lib: output {name} has no timing arc")
    for name in sorted(constant - untimed):
        miss(f"bsu_{corner}.lib: {name} is given as a constant output but has a timing arc")

# parasitics and constraints
for corner in args.corners:
    path = os.path.join(views, f"bsu_{corner}.spef")
    try:
        with open(path) as channel:
            header = channel.read(4096)
    except OSError as error:
        miss(str(error))
        continue
    if not re.search(r'^\*DESIGN "bsu"', header, re.M) or not re.search(r"^\*C_UNIT ", header, re.M):
        miss(f"bsu_{corner}.spef: no SPEF header of bsu")
for mode in args.modes:
    sdc = read(os.path.join(views, f"bsu_{mode}.sdc"))
    for sourced in re.findall(r"^\s*source\s+constraints/(\S+)", sdc, re.M):
        if not os.path.isfile(os.path.join(views, sourced)):
            miss(f"bsu_{mode}.sdc sources {sourced}, which is not among the views")
    resolved = read(os.path.join(views, f"bsu_{mode}_resolved.sdc"))
    if re.search(r"^\s*source\s", resolved, re.M) or not re.search(r"^create_clock ", resolved, re.M):
        miss(f"bsu_{mode}_resolved.sdc does not stand alone")

# GDS
layout = db.Layout()
try:
    layout.read(os.path.join(views, "bsu.gds"))
except RuntimeError as error:
    sys.exit(f"check views: {error}")
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("bsu")
if tops != ["bsu"] or top is None:
    sys.exit(f"check views: bsu.gds has the top cells {tops}, not bsu alone")
if top.bbox().to_dtype(layout.dbu) != outline.to_dtype(1 / UNIT):
    miss(f"bsu.gds: the top cell spans {top.dbbox()}, the LEF {width} x {height}")

macro_sizes = {}
for path in args.macro_lefs:
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", read(path), re.M | re.S):
        found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if found:
            macro_sizes[name] = (float(found.group(1)), float(found.group(2)))
netlist_macros = re.findall(r"^\s*(\S+)\s+\S+\s*\(", text, re.M)
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
for name, (macro_width, macro_height) in sorted(macro_sizes.items()):
    count = netlist_macros.count(name)
    cell = layout.cell(name)
    if count == 0:
        miss(f"bsu.v has no instance of {name}")
        continue
    if cell is None or placed.get(name, 0) != count:
        miss(f"bsu.gds holds {placed.get(name, 0)} instances of {name}, the netlist {count}")
        continue
    shapes = sum(1 for index in layout.layer_indexes() for _ in cell.begin_shapes_rec(index).each())
    if cell.is_empty() or shapes == 0 or abs(cell.dbbox().width() - macro_width) > 0.001:
        miss(f"bsu.gds: {name} is empty or not the kit's layout ({shapes} shapes, {cell.dbbox()})")
empty = sorted(name for name in placed if layout.cell(name).is_empty() and not name.startswith("VIA"))
if empty:
    miss(f"bsu.gds: empty cells under the top, such as {', '.join(empty[:5])}")

# nothing on the chip's layers, and nothing in the corner left to the chip
numbers_of = {}
for line in read(args.map).splitlines():
    words = line.split()
    if len(words) >= 4 and words[0] in args.chip + ["DIEAREA"]:
        numbers_of.setdefault(words[0], set()).add(int(words[2]))
for name in args.chip:
    if name not in numbers_of:
        sys.exit(f"check views: {args.map} has no layer {name}")
chip_numbers = set().union(*(numbers_of[name] for name in args.chip))
outline_numbers = numbers_of.get("DIEAREA", set())
chip_corner = db.DBox(open_corner.left / UNIT, open_corner.bottom / UNIT, open_corner.right / UNIT,
                      open_corner.top / UNIT).to_itype(layout.dbu)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in chip_numbers and not top.begin_shapes_rec(index).at_end():
        miss(f"bsu.gds: shapes on {info}, a layer of the chip")
    if info.layer in outline_numbers:
        continue
    if not (db.Region(top.begin_shapes_rec_touching(index, chip_corner)) & db.Region(chip_corner)).is_empty():
        miss(f"bsu.gds: shapes on {info} inside the keep-out")

# wrapper for the timing read-back
declarations = []
connections = []
for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", re.search(
        r"^module bsu.*?^endmodule", text, re.M | re.S).group(0), re.M):
    declarations.append(f"  {match.group(1)} {match.group(2) or ''}{match.group(3)};")
    connections.append(f"    .{match.group(3)}({match.group(3)})")
names = [connection.split("(")[0].strip(" .") for connection in connections]
os.makedirs(os.path.dirname(args.wrapper) or ".", exist_ok=True)
with open(args.wrapper, "w") as channel:
    channel.write(f"module views_top ({', '.join(names)});\n")
    channel.write("\n".join(declarations) + "\n\n")
    channel.write("  bsu u_block (\n" + ",\n".join(connections) + ");\n")
    channel.write("endmodule\n")

finish(f"{len(pins)} pins, {len(args.corners)} corners, {len(args.modes)} modes and the GDS agree")
