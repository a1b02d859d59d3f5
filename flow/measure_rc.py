import argparse
import glob
import os
import re
import sys
from dataclasses import dataclass

LOAD_DIRECTIONS = ("I", "B")
PIN_GROUPS = (["cell", "pin"], ["cell", "bus"], ["cell", "bus", "pin"])


def fail(message):
    print(f"rc correlation: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(error)


def plain(name):
    return name.replace("\\", "")


@dataclass
class Net:
    total: float
    ground: float
    coupling: float
    pins: tuple


# nets of a SPEF file, in pF
# Pins are (instance or port, pin, direction, cell), with the port's pin and
# cell empty. Ground and coupling are summed only with detail, which costs
# most of the parse.
def spef_nets(path, detail=False):
    text = read(path)
    unit = re.search(r"^\*C_UNIT ([0-9.eE+-]+) (PF|FF)", text, re.M)
    blocks = text.split("\n*D_NET ")
    if not unit or len(blocks) < 2:
        fail(f"{path} has no capacitance unit or no net")
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1e-3)
    names = dict(re.findall(r"^(\*\d+) (\S+)", blocks[0].split("*NAME_MAP", 1)[-1], re.M))
    nets = {}
    for block in blocks[1:]:
        first, _, rest = block.partition("\n")
        connections, _, rest = rest.partition("*CAP")
        try:
            name, total = first.split()[:2]
            pins = []
            for line in connections.splitlines():
                fields = line.split()
                if not fields or fields[0] not in ("*I", "*P"):
                    continue
                node, direction = fields[1], fields[2]
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                if fields[0] == "*I":
                    instance, _, pin = node.rpartition(":")
                    pins.append((plain(names.get(instance, instance)), pin, direction, cell))
                else:
                    pins.append((plain(names.get(node, node)), "", direction, ""))
            ground = coupling = 0.0
            if detail:
                for line in rest.partition("*RES")[0].splitlines():
                    fields = line.split()
                    if len(fields) == 3:
                        ground += float(fields[2])
                    elif len(fields) == 4:
                        coupling += float(fields[3])
        except (ValueError, IndexError):
            fail(f"{path} has a net that does not parse: *D_NET {first}")
        nets[plain(names.get(name, name))] = Net(float(total) * scale, ground * scale, coupling * scale, tuple(pins))
    return nets


def def_units(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no distance units")
    return float(units.group(1))


# routed wire length of each net by layer, in um
def routed_lengths(path):
    text = read(path)
    scale = def_units(text, path)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    lengths = {}
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = plain(block.split()[0])
        layers = {}
        for wire in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            layer = wire.split()[0]
            wire = re.sub(r"RECT \( [^)]* \)", "", wire)
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    layers[layer] = layers.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        lengths[name] = {layer: total / scale for layer, total in layers.items()}
    return lengths


def compared_nets(estimate, extracted, lengths, shortest):
    long_nets = [name for name, layers in lengths.items() if sum(layers.values()) > shortest]
    compared = [name for name in long_nets
                if name in estimate and name in extracted and extracted[name].total > 0]
    return long_nets, compared


# slow-corner Liberty, the platform's copy ahead of the kit's
def slow_libraries():
    if "PDK_ROOT" not in os.environ or "FLOW_HOME" not in os.environ:
        fail("PDK_ROOT and FLOW_HOME must be set to find the slow-corner Liberty, or give --liberty")
    found = {}
    for folder in (f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib",
                   f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"):
        for path in sorted(glob.glob(f"{folder}/*_slow_1p08V_125C.lib")):
            found.setdefault(os.path.basename(path), path)
    if not found:
        fail("no slow-corner Liberty under PDK_ROOT or FLOW_HOME")
    return list(found.values())


# input pin capacitance by (cell, pin), in pF
# A bus keeps its own value under the bus name, and its bits under theirs
# where the Liberty gives them.
def pin_capacitances(paths):
    capacitances = {}
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S).replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in ("pf", "ff"):
            fail(f"{path} has no capacitive load unit")
        scale = float(unit.group(1)) * (1.0 if unit.group(2).lower() == "pf" else 1e-3)
        groups = []
        for match in token.finditer(text):
            kind, name, close, key, value = match.groups()
            if kind:
                groups.append((kind, name.strip().strip('"')))
            elif close:
                if not groups:
                    fail(f"{path} closes more groups than it opens")
                groups.pop()
            elif key == "capacitance" and [group for group, _ in groups[1:]] in PIN_GROUPS:
                try:
                    capacitance = float(value) * scale
                except ValueError:
                    fail(f"{path} gives {groups[1][1]}/{groups[-1][1]} a capacitance of {value}")
                for pin in groups[-1][1].split(","):
                    capacitances[(groups[1][1], pin.strip().strip('"'))] = capacitance
        if groups:
            fail(f"{path} ends inside a group")
    return capacitances


def pin_load(pins, capacitances, missing):
    load = 0.0
    for _, pin, direction, cell in pins:
        if not cell or direction not in LOAD_DIRECTIONS:
            continue
        value = capacitances.get((cell, pin), capacitances.get((cell, pin.split("[")[0])))
        if value is None:
            missing.add(f"{cell}/{pin}")
        else:
            load += value
    return load


def within(estimates, references, tolerance):
    close = sum(abs(estimate - reference) <= tolerance / 100 * reference
                for estimate, reference in zip(estimates, references))
    ratios = sorted(estimate / reference for estimate, reference in zip(estimates, references))
    return 100.0 * close / len(ratios), ratios[len(ratios) // 2]


def main():
    parser = argparse.ArgumentParser(description="Net capacitance at global route against extraction, "
                                     "for nets over a length.")
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the net lengths")
    parser.add_argument("--liberty", nargs="+", help="slow-corner Liberty for the pin capacitance; "
                        "the platform's and the kit's SRAM files by default")
    parser.add_argument("--length", type=float, default=100.0, help="shortest net counted, um")
    parser.add_argument("--tolerance", type=float, default=10.0, help="largest difference, percent")
    parser.add_argument("--share", type=float, default=90.0, help="least share of nets within the tolerance, percent")
    args = parser.parse_args()

    estimate = spef_nets(args.estimate)
    extracted = spef_nets(args.extracted)
    lengths = routed_lengths(args.def_path)
    long_nets, compared = compared_nets(estimate, extracted, lengths, args.length)
    if not compared:
        fail(f"no net over {args.length:g} um is in both {args.estimate} and {args.extracted}")
    missing = len(long_nets) - len(compared)

    # total capacitance with the pins
    # Both files declare PIN_CAP NONE, so the same Liberty load is added to
    # both sides. It is taken from the extraction's pins, and nets whose pins
    # differ in the estimate are counted.
    capacitances = pin_capacitances(args.liberty or slow_libraries())
    unknown = set()
    loads = {name: pin_load(extracted[name].pins, capacitances, unknown) for name in compared}
    if unknown:
        fail(f"the Liberty gives no capacitance for {len(unknown)} pins, such as {sorted(unknown)[0]}")
    other_pins = sum(sorted(extracted[name].pins) != sorted(estimate[name].pins) for name in compared)
    output_ports = sum(any(not cell and direction == "O" for _, _, direction, cell in extracted[name].pins)
                       for name in compared)
    share, median = within([estimate[name].total + loads[name] for name in compared],
                           [extracted[name].total + loads[name] for name in compared], args.tolerance)
    pin_shares = sorted(loads[name] / (extracted[name].total + loads[name]) for name in compared)
    print(f"rc correlation, total capacitance: {share:.1f}% of {len(compared)} nets over {args.length:g} um "
          f"within {args.tolerance:g}%, median ratio {median:.3f}, pins {100 * pin_shares[len(pin_shares) // 2]:.1f}% "
          f"of the total in the median, {other_pins} nets with other pins in the estimate, "
          f"{output_ports} with an output port and no port load, not the verdict")

    # wire capacitance, the verdict
    share, median = within([estimate[name].total for name in compared],
                           [extracted[name].total for name in compared], args.tolerance)
    verdict = "pass" if share >= args.share else "FAIL"
    print(f"rc correlation: {share:.1f}% of {len(compared)} nets over {args.length:g} um within {args.tolerance:g}% "
          f"(limit {args.share:g}%), median ratio {median:.3f}, {missing} not compared, "
          f"extraction {args.extracted}, {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
