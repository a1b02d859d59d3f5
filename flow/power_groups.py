import argparse
import collections
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

FLOP_CELL = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*$")
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
STANDARD_CELL = re.compile(r"sg13g2_\w+$")

# The netlist writer leaves out fill cells, so these alone may be missing from it.
UNLISTED_CELL = re.compile(r"sg13g2_fill_\d+$")

CLASSES = ["flops", "clock buffers", "clock gates", "logic", "macros", "rest"]
CLASS_TITLES = {"rest": "rest (fill, decap, tap, antenna)"}
PARTS = {"flops": "flops", "clock buffers": "clock", "clock gates": "clock", "logic": "logic",
         "macros": "macros", "rest": "rest"}

GROUPS = [
    ("region stage", re.compile(r"gen_lane\[\d+\]\.(?!u_lane\.)")),
    ("lane pipelines", re.compile(r"gen_lane\[\d+\]\.u_lane\.")),
    ("packer", re.compile(r"u_packer\.")),
    ("fifos, table port, sweep, mbist, ahb",
     re.compile(r"(u_req_fifo|u_rsp_fifo|u_table_port|u_sweep|u_mbist|u_ahb)\.")),
    ("register file, attitude, registers", re.compile(r"(u_regfile|u_attitude|u_regs)\.")),
    ("other", re.compile(r"")),
]
SHARED_CLOCK = "shared clock tree"
SHARED_UNIT = "shared in group"
UNASSIGNED = "unassigned logic"
REST = "rest"

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|//[^\n]*|/\*.*?\*/|(\S)",
                   re.S)
INDEX = re.compile(r"\[\d+\]")


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")
    with open(path, encoding="utf-8") as handle:
        return handle.read()


# power report
def read_power(path):
    lines = read_text(path, "power report").splitlines()
    if lines[0].split("\t") != HEADER:
        fail(f"{path}: header '{lines[0]}' is not the columns {' '.join(HEADER)} separated by tabs")
    report = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields instead of {len(HEADER)}")
        instance, cell = fields[0], fields[1]
        if not instance or not cell:
            fail(f"{path} line {number}: no instance or cell name")
        if instance in report:
            fail(f"{path} line {number}: {instance} is listed twice")
        internal, switching, leakage, total = (read_watts(text, column, path, number)
                                               for text, column in zip(fields[2:], HEADER[2:]))
        if abs(total - (internal + switching + leakage)) > 1e-12 + 1e-3 * abs(total):
            fail(f"{path} line {number}: total_w of {instance} is not the sum of its parts")
        report[instance] = (cell, total * 1e3)
    if not report:
        fail(f"{path} lists no instances")
    return report


def read_watts(text, column, path, number):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path} line {number}: {column} '{text}' is not a number")
    return value


# netlist tokens
def tokenize(text):
    tokens = []
    for escaped, word, number, mark in TOKEN.findall(text):
        if escaped or word:
            tokens.append(("name", escaped or word))
        elif number:
            tokens.append(("number", number))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


class Tokens:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def peek(self):
        if self.done():
            fail(f"{self.path}: the netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def at(self, mark):
        return self.peek() == ("mark", mark)

    def expect(self, mark):
        if self.take() != ("mark", mark):
            fail(f"{self.path}: expected '{mark}' in '{self.context()}'")

    def name(self):
        kind, text = self.take()
        if kind != "name":
            fail(f"{self.path}: expected a name in '{self.context()}'")
        return text

    def index(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            fail(f"{self.path}: expected an index in '{self.context()}'")
        return int(text)

    def context(self):
        start = max(0, self.position - 6)
        return " ".join(text for _, text in self.tokens[start:self.position + 2])


def read_range(tokens):
    tokens.expect("[")
    first = last = tokens.index()
    if tokens.at(":"):
        tokens.take()
        last = tokens.index()
    tokens.expect("]")
    return first, last


def bit_names(name, first, last):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# one connection to its bit nets, None for a constant bit
def read_bits(tokens, vectors):
    kind, text = tokens.peek()
    if (kind, text) == ("mark", "{"):
        tokens.take()
        bits = read_bits(tokens, vectors)
        while tokens.at(","):
            tokens.take()
            bits += read_bits(tokens, vectors)
        tokens.expect("}")
        return bits
    if kind == "number":
        tokens.take()
        width = text.split("'")[0] if "'" in text else ""
        return [None] * (int(width) if width else 1)
    if kind == "mark":
        return []
    name = tokens.name()
    if tokens.at("["):
        return bit_names(name, *read_range(tokens))
    if name in vectors:
        return bit_names(name, *vectors[name])
    return [name]


def read_declaration(tokens, keyword, vectors, inputs):
    bounds = read_range(tokens) if tokens.at("[") else None
    while True:
        name = tokens.name()
        if bounds:
            vectors[name] = bounds
        if keyword == "input":
            inputs.extend(bit_names(name, *bounds) if bounds else [name])
        if tokens.at(";"):
            tokens.take()
            return
        tokens.expect(",")


def read_assign(tokens, vectors, aliases):
    targets = read_bits(tokens, vectors)
    tokens.expect("=")
    sources = read_bits(tokens, vectors)
    tokens.expect(";")
    if len(targets) != len(sources):
        fail(f"{tokens.path}: assign of {len(sources)} bits to {len(targets)} in '{tokens.context()}'")
    for target, source in zip(targets, sources):
        if target is not None and source is not None:
            aliases[target] = source


def read_instance(tokens, cell, vectors):
    if tokens.at("#"):
        fail(f"{tokens.path}: {cell} has parameters, which a gate-level netlist should not")
    instance = tokens.name()
    tokens.expect("(")
    pins = []
    while not tokens.at(")"):
        if not tokens.at("."):
            fail(f"{tokens.path}: {instance} connects its pins by position")
        tokens.take()
        pin = tokens.name()
        tokens.expect("(")
        pins.append((pin, read_bits(tokens, vectors)))
        tokens.expect(")")
        if tokens.at(","):
            tokens.take()
    tokens.expect(")")
    tokens.expect(";")
    return instance, pins


# netlist
def read_netlist(path):
    tokens = Tokens(tokenize(read_text(path, "netlist")), path)
    vectors, inputs, aliases = {}, [], {}
    cells, pins = {}, {}
    modules = 0
    while not tokens.done():
        keyword = tokens.name()
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, the netlist must be flat")
            while not tokens.at(";"):
                tokens.take()
            tokens.take()
        elif keyword in DECLARATIONS:
            read_declaration(tokens, keyword, vectors, inputs)
        elif keyword == "assign":
            read_assign(tokens, vectors, aliases)
        elif keyword != "endmodule":
            instance, connections = read_instance(tokens, keyword, vectors)
            if instance in cells:
                fail(f"{path}: instance {instance} is declared twice")
            cells[instance] = keyword
            pins[instance] = connections
    if not cells:
        fail(f"{path} holds no instances")
    return connect(cells, pins, inputs, aliases, path)


def resolve(net, aliases):
    seen = set()
    while net in aliases:
        if net in seen:
            fail(f"assign loop through {net}")
        seen.add(net)
        net = aliases[net]
    return net


def connect(cells, pins, inputs, aliases, path):
    drivers, loads, nets = {}, collections.defaultdict(list), {}
    for port in inputs:
        drivers[resolve(port, aliases)] = (None, port)
    for instance, connections in pins.items():
        nets[instance] = {}
        for pin, bits in connections:
            resolved = [resolve(net, aliases) for net in bits if net is not None]
            nets[instance][pin] = resolved
            for net in resolved:
                if pin not in OUTPUT_PINS:
                    loads[net].append((instance, pin))
                elif net in drivers:
                    fail(f"{path}: net {net} is driven by {instance} and by {drivers[net][0] or 'a port'}")
                else:
                    drivers[net] = (instance, pin)
    return {"cells": cells, "nets": nets, "drivers": drivers, "loads": loads}


def output_nets(instance, netlist):
    return [net for pin, nets in netlist["nets"][instance].items() if pin in OUTPUT_PINS for net in nets]


def match_pair(report, netlist, power_path, netlist_path):
    cells = netlist["cells"]
    for instance, (cell, _) in report.items():
        if instance not in cells:
            if not UNLISTED_CELL.match(cell):
                fail(f"{instance} ({cell}) of {power_path} is not in {netlist_path}")
        elif cells[instance] != cell:
            fail(f"{instance} is a {cell} in {power_path} but a {cells[instance]} in {netlist_path}")
    for instance, cell in cells.items():
        if instance not in report:
            fail(f"{instance} ({cell}) of {netlist_path} has no power in {power_path}")


def kind_of(cell):
    if PHYSICAL_CELL.match(cell):
        return "rest"
    if MACRO_CELL.match(cell):
        return "macros"
    if FLOP_CELL.match(cell):
        return "flops"
    if GATE_CELL.match(cell):
        return "clock gates"
    if BUFFER_CELL.match(cell):
        return "buffer"
    if STANDARD_CELL.match(cell):
        return "logic"
    fail(f"cell {cell} is neither an sg13g2 standard cell nor a known macro")


def clock_pins(instance, kind, netlist):
    pins = netlist["nets"][instance]
    if kind == "macros":
        return [pin for pin in pins if pin.endswith("CLK")]
    if kind == "clock gates":
        return ["CLK"]
    for pin in ("CLK", "GATE", "GATE_N"):
        if pin in pins:
            return [pin]
    fail(f"flop {instance} has no clock pin")


def clock_net(instance, pin, netlist):
    nets = netlist["nets"][instance].get(pin, [])
    if len(nets) != 1:
        fail(f"clock pin {pin} of {instance} is not connected to a net")
    return nets[0]


# clock tree, from every register, gate and macro up to a port
def trace_clocks(netlist, kinds):
    tree, sinks = {}, {}
    for instance in netlist["cells"]:
        kind = kinds[instance]
        if kind not in ("flops", "macros", "clock gates"):
            continue
        for pin in clock_pins(instance, kind, netlist):
            source = clock_source(clock_net(instance, pin, netlist), instance, netlist, kinds, tree)
            if kind != "clock gates":
                sinks.setdefault(instance, []).append(source)
    roots = {node["root"] for node in tree.values()}
    roots |= {source["root"] for sources in sinks.values() for source in sources}
    follow_roots(roots, netlist, kinds, tree)
    return tree, sinks


def clock_source(net, sink, netlist, kinds, tree):
    driver = netlist["drivers"].get(net)
    if driver is None:
        fail(f"clock of {sink} stops at net {net}, which has no driver")
    instance, port = driver
    if instance is None:
        return {"root": port, "level": 0, "gate": None, "cell": None}
    if kinds[instance] not in ("buffer", "clock gates"):
        fail(f"clock of {sink} comes from {instance} ({netlist['cells'][instance]}), not a buffer, gate or port")
    place(instance, sink, netlist, kinds, tree)
    return tree[instance]


def place(instance, sink, netlist, kinds, tree):
    chain = []
    current = instance
    while current not in tree:
        if current in chain:
            fail(f"clock loop through {current}")
        chain.append(current)
        pin = "CLK" if kinds[current] == "clock gates" else "A"
        driver = netlist["drivers"].get(clock_net(current, pin, netlist))
        if driver is None:
            fail(f"clock of {sink} stops at the input of {current}, which has no driver")
        above, port = driver
        if above is None:
            base = {"root": port, "level": 0, "gate": None, "cell": None}
            break
        if kinds[above] not in ("buffer", "clock gates"):
            fail(f"clock of {sink} comes through {current} from {above} ({netlist['cells'][above]}), "
                 "not a buffer, gate or port")
        current = above
    else:
        base = tree[current]
    for cell in reversed(chain):
        gate = cell if kinds[cell] == "clock gates" else base["gate"]
        base = {"root": base["root"], "level": base["level"] + 1, "gate": gate, "cell": cell, "parent": base["cell"]}
        tree[cell] = base


# buffers on a clock that reach no register still burn clock power
def follow_roots(roots, netlist, kinds, tree):
    nets = [net for net, (instance, port) in netlist["drivers"].items() if instance is None and port in roots]
    explored = set()
    while nets:
        for instance, pin in netlist["loads"].get(nets.pop(), []):
            if instance in explored or (kinds[instance], pin) not in (("buffer", "A"), ("clock gates", "CLK")):
                continue
            explored.add(instance)
            place(instance, instance, netlist, kinds, tree)
            nets.extend(output_nets(instance, netlist))


def group_of(instance):
    for group, pattern in GROUPS:
        if pattern.match(instance):
            return group


def unit_of(instance):
    lane = re.match(r"gen_lane\[\d+\]\.u_lane\.", instance)
    if lane:
        return lane.group(0)[:-1]
    return instance.split(".")[0] if "." in instance else "top"


def name_label(instance):
    return group_of(instance), unit_of(instance)


# clock cells take the group and unit of the registers and macros below them
def label_clock_cells(tree, sinks):
    below = collections.defaultdict(set)
    for instance, sources in sinks.items():
        for source in sources:
            cell = source["cell"]
            while cell is not None:
                below[cell].add(name_label(instance))
                cell = tree[cell]["parent"]
    labels = {}
    for cell in tree:
        groups = {group for group, _ in below[cell]}
        if len(groups) != 1:
            labels[cell] = (SHARED_CLOCK, SHARED_CLOCK)
        elif len(below[cell]) == 1:
            labels[cell] = next(iter(below[cell]))
        else:
            labels[cell] = (groups.pop(), SHARED_UNIT)
    return labels


# logic takes the label of the nearest register, macro or gate downstream
def label_logic(netlist, kinds, labels):
    reach = {}
    for instance in netlist["cells"]:
        if kinds[instance] in ("flops", "macros"):
            reach[instance] = name_label(instance)
        elif kinds[instance] == "clock gates":
            reach[instance] = labels[instance] if labels[instance][0] != SHARED_CLOCK else name_label(instance)
    frontier = list(reach)
    depth, ties = {}, set()
    distance = 0
    while frontier:
        distance += 1
        reached = []
        for instance in frontier:
            for pin, nets in netlist["nets"][instance].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    cell = netlist["drivers"].get(net, (None, None))[0]
                    if cell is None or kinds[cell] != "logic":
                        continue
                    if cell not in reach:
                        reach[cell] = reach[instance]
                        depth[cell] = distance
                        reached.append(cell)
                        if instance in ties:
                            ties.add(cell)
                    elif depth.get(cell) == distance and reach[cell] != reach[instance]:
                        ties.add(cell)
        frontier = reached
    for instance, label in reach.items():
        if kinds[instance] != "clock gates":
            labels[instance] = label
    return ties


def classify(report, netlist):
    kinds = {instance: kind_of(cell) for instance, (cell, _) in report.items()}
    tree, sinks = trace_clocks(netlist, kinds)
    for instance, kind in kinds.items():
        if kind == "buffer":
            kinds[instance] = "clock buffers" if instance in tree else "logic"
    labels = label_clock_cells(tree, sinks)
    ties = label_logic(netlist, kinds, labels)
    return kinds, tree, sinks, labels, ties


def tally(rows, key, power):
    rows[key][0] += 1
    rows[key][1].append(power)


# power by class
def class_rows(report, kinds, tree, sinks):
    totals = collections.defaultdict(lambda: [0, []])
    flops_by_clock = collections.defaultdict(lambda: [0, []])
    gates_by_name = collections.defaultdict(set)
    buffers_by_level = collections.defaultdict(lambda: [0, []])
    for instance, (_, power) in report.items():
        kind = kinds[instance]
        tally(totals, kind, power)
        if kind == "flops":
            source = sinks[instance][0]
            gates = INDEX.sub("[*]", source["gate"]) if source["gate"] else ""
            tally(flops_by_clock, (source["root"], gates), power)
            gates_by_name[(source["root"], gates)].add(source["gate"])
        elif kind == "clock buffers":
            tally(buffers_by_level, (tree[instance]["root"], tree[instance]["level"]), power)
    rows = []
    for kind in CLASSES:
        count, powers = totals[kind]
        rows.append((CLASS_TITLES.get(kind, kind), count, math.fsum(powers)))
        if kind == "flops":
            for (root, gates), (count, powers) in sorted(flops_by_clock.items()):
                number = len(gates_by_name[(root, gates)])
                title = f"  {gates}, {number} gate{'s' if number > 1 else ''}" if gates else f"  free {root}"
                rows.append((title, count, math.fsum(powers)))
        elif kind == "clock buffers":
            for (root, level), (count, powers) in sorted(buffers_by_level.items()):
                rows.append((f"  {root} level {level}", count, math.fsum(powers)))
    return rows


# power by register group and unit
def group_rows(report, kinds, labels):
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, []]))
    for instance, (_, power) in report.items():
        kind = kinds[instance]
        if kind == "rest":
            group, unit = REST, REST
        else:
            group, unit = labels.get(instance, (UNASSIGNED, UNASSIGNED))
        for key in ((group, None), (group, unit)):
            tally(table[key], PARTS[kind], power)
    rows = []
    for group in [group for group, _ in GROUPS] + [SHARED_CLOCK, UNASSIGNED, REST]:
        if (group, None) not in table:
            continue
        rows.append((group, group_figures(table[(group, None)])))
        units = sorted((unit == SHARED_UNIT, unit) for key, unit in table if key == group and unit is not None)
        if len(units) > 1:
            rows.extend((f"  {unit}", group_figures(table[(group, unit)])) for _, unit in units)
    return rows


def group_figures(parts):
    figures = {part: (count, math.fsum(powers)) for part, (count, powers) in parts.items()}
    figures["total"] = (sum(count for count, _ in figures.values()), math.fsum(power for _, power in figures.values()))
    return figures


def check_sums(class_table, group_table, total, path):
    classes = math.fsum(power for title, _, power in class_table if not title.startswith(" "))
    if abs(classes - total) > 0.01:
        fail(f"the classes add up to {classes:.3f} mW, {path} to {total:.3f} mW")
    groups = math.fsum(figures["total"][1] for title, figures in group_table if not title.startswith(" "))
    if abs(groups - total) > 0.01:
        fail(f"the groups add up to {groups:.3f} mW, {path} to {total:.3f} mW")


def share(power, total):
    return f"{100 * power / total:.1f}%" if total else "-"


def format_classes(rows, total, label):
    width = max(len(title) for title, _, _ in rows) + 2
    lines = [f"power by class, {label}", f"{'class':<{width}}{'cells':>8}{'mW':>10}{'share':>8}"]
    for title, count, power in rows:
        lines.append(f"{title:<{width}}{count:>8}{power:>10.3f}{share(power, total):>8}")
    return lines


def format_groups(rows, total, label, ties):
    parts = ["flops", "clock", "logic", "macros", "rest"]
    width = max(len(title) for title, _ in rows) + 2
    heading = f"{'group, unit':<{width}}" + "".join(f"{part:>8}{'mW':>9}" for part in parts)
    lines = [f"power by register group and unit, {label}", heading + f"{'uW/flop':>9}{'total mW':>10}{'share':>8}"]
    for title, figures in rows:
        line = f"{title:<{width}}"
        for part in parts:
            count, power = figures.get(part, (0, 0.0))
            line += f"{count:>8}{power:>9.3f}" if count else " " * 17
        flops, flop_power = figures.get("flops", (0, 0.0))
        line += f"{1e3 * flop_power / flops:>9.2f}" if flops else " " * 9
        lines.append(line + f"{figures['total'][1]:>10.3f}{share(figures['total'][1], total):>8}")
    lines.append("clock: clock buffers and gates go to the group of the registers and macros they drive, "
                 f"to '{SHARED_CLOCK}' when these span several groups or there are none")
    lines.append("logic: a logic cell goes to the unit of the register, macro or clock gate that its output reaches "
                 "through the fewest cells")
    lines.append(f"ties: {len(ties)} logic cells ({math.fsum(ties.values()):.3f} mW) reach several units at that "
                 "depth and go to the first found, searching back from the registers in netlist order")
    return lines


def tsv_lines(class_table, group_table, total, count):
    lines = ["table\tgroup\trow\tpart\tcells\tmw"]
    group = ""
    for title, cells, power in class_table:
        group, row = (group, title.strip()) if title.startswith(" ") else (title, "all")
        lines.append(f"class\t{group}\t{row}\tall\t{cells}\t{power:.6f}")
    for title, figures in group_table:
        group, row = (group, title.strip()) if title.startswith(" ") else (title, "all")
        for part, (cells, power) in figures.items():
            lines.append(f"unit\t{group}\t{row}\t{part}\t{cells}\t{power:.6f}")
    lines.append(f"total\tall\tall\tall\t{count}\t{total:.6f}")
    return lines


def write(path, heading, lines):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join([heading] + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of a layout by cell class and by register group.")
    parser.add_argument("--power", required=True, help="per-instance power report (tsv)")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of the same layout")
    parser.add_argument("--label", help="name of the layout in the titles")
    parser.add_argument("--out", help="table as printed")
    parser.add_argument("--tsv", help="table as tab-separated rows")
    parser.add_argument("--generated-by", default="flow/power_groups.py",
                        help="origin named on the first line of the written files")
    args = parser.parse_args()

    report = read_power(args.power)
    netlist = read_netlist(args.netlist)
    match_pair(report, netlist, args.power, args.netlist)
    kinds, tree, sinks, labels, ties = classify(report, netlist)

    total = math.fsum(power for _, power in report.values())
    class_table = class_rows(report, kinds, tree, sinks)
    group_table = group_rows(report, kinds, labels)
    check_sums(class_table, group_table, total, args.power)

    label = args.label or args.power
    lines = format_classes(class_table, total, label) + [""]
    lines += format_groups(group_table, total, label, {cell: report[cell][1] for cell in ties})
    lines += ["", f"total: {total:.3f} mW from {len(report)} instances"]
    print("\n".join(lines))
    heading = f"# generated by {args.generated_by} from {args.power} and {args.netlist}"
    if args.out:
        write(args.out, heading, lines)
    if args.tsv:
        write(args.tsv, heading, tsv_lines(class_table, group_table, total, len(report)))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"power_groups: {failure}")
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"power_groups: {error}")
