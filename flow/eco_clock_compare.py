#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def first(value):
    return float(value.split("-")[0]) if value else None


def spef_nets(path, wanted):
    """Total capacitance (pF), total resistance (ohm) and node count of the wanted nets."""
    wanted = {plain(name) for name in wanted}
    names = {}
    result = {}
    c_scale = r_scale = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, number, unit = line.split()
                c_scale = float(number) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, number, unit = line.split()
                r_scale = float(number) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
                continue
            elif section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if not line.startswith("*"):
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, plain(key))
                current = name if name in wanted else None
                if current:
                    result[current] = {"cap": float(total) * c_scale, "res": 0.0, "nodes": 0}
                section = None
            elif current is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and line.strip():
                result[current]["res"] += float(line.split()[-1]) * r_scale
            elif section == "cap" and line.strip():
                result[current]["nodes"] += 1
    return result


def stage_rows(case, spef):
    rows = read_table(f"{case}.stages.tsv")
    parasitics = spef_nets(spef, [row["net"] for row in rows]) if spef else {}
    for row in rows:
        arrival_in = float(row["arrival_in"]) if row["arrival_in"] else None
        arrival_out = float(row["arrival_out"])
        row["cell_delay"] = arrival_out - arrival_in if arrival_in is not None else arrival_out
        row["wire_delay"] = float(row["arrival_next"]) - arrival_out
        net = parasitics.get(plain(row["net"]))
        row["spef_cap"] = net["cap"] if net else None
        row["res"] = net["res"] if net else None
        row["in_spef"] = net is not None
    return rows


def number(value, digits=3, scale=1.0):
    return "-" if value is None else f"{value * scale:.{digits}f}"


def stage_table(cases, spefs):
    tables = {case: stage_rows(case, spef) for case, spef in zip(cases, spefs)}
    reference = tables[cases[0]]
    lines = []
    header = f"{'stage':<4} {'cell / net':<40} {'case':<14} {'arr_in':>7} {'slew_in':>7} {'cell':>6} {'wire':>6} " \
        f"{'arr_nxt':>7} {'C_wire':>7} {'C_spef':>7} {'R_ohm':>7} {'slew_out':>8} {'fo':>3} {'routed':>6}"
    lines.append(header)
    lines.append("")
    for level, row in enumerate(reference):
        label = row["input"] or row["output"] or row["net"]
        for case in cases:
            other = tables[case][level]
            if plain(other["net"]) != plain(row["net"]):
                raise SystemExit(f"stage {level} of {case} is on net {other['net']}, not {row['net']}")
            name = f"{plain(label)} ({row['master']})" if case == cases[0] else ""
            lines.append(
                f"{level:<4} {name[:40]:<40} {Path(case).name:<14} {number(first(other['arrival_in']))[:7]:>7} "
                f"{number(first(other['slew_in']))[:7]:>7} {number(other['cell_delay']):>6} {number(other['wire_delay']):>6} "
                f"{number(float(other['arrival_next'])):>7} {number(first(other['wire_cap']), 1, 1000):>7} "
                f"{number(other['spef_cap'], 1, 1000):>7} {number(other['res'], 0):>7} {number(first(other['slew_out'])):>8} "
                f"{other['fanout']:>3} {other['has_wire']:>6}")
        lines.append(f"{'':<4} {'net ' + plain(row['net'])[:36]:<40}")
    lines.append("")
    lines.append("Capacitances in fF at the slow corner (C_wire as timed, C_spef as the file gives it), times in ns.")
    return "\n".join(lines), tables


def ratio_of(before, after):
    if before > 0:
        return after / before
    return 1.0 if after == 0 else float("inf")


def clock_nets(before, after, limit, rerouted, spefs):
    first_nets = {plain(row["net"]): row for row in read_table(f"{before}.clock_nets.tsv")}
    second_nets = {plain(row["net"]): row for row in read_table(f"{after}.clock_nets.tsv")}
    common = sorted(set(first_nets) & set(second_nets))
    changed = []
    for name in common:
        a_cap = float(first_nets[name]["wire_cap"])
        b_cap = float(second_nets[name]["wire_cap"])
        ratio = ratio_of(a_cap, b_cap)
        if abs(ratio - 1.0) > limit:
            changed.append((ratio, name, a_cap, b_cap, first_nets[name], second_nets[name]))
    ratios = sorted(float(second_nets[n]["wire_cap"]) / float(first_nets[n]["wire_cap"])
                    for n in common if float(first_nets[n]["wire_cap"]) > 0)
    lines = [f"clock nets in {before}: {len(first_nets)}, in {after}: {len(second_nets)}, in both: {len(common)}"]
    lines.append(f"only in {after}: {len(set(second_nets) - set(first_nets))}, only in {before}: {len(set(first_nets) - set(second_nets))}")
    if ratios:
        middle = ratios[len(ratios) // 2]
        lines.append(f"wire capacitance {after}/{before}: median {middle:.3f}, "
                     f"10th percentile {ratios[len(ratios) // 10]:.3f}, 90th percentile {ratios[9 * len(ratios) // 10]:.3f}")
    higher = sum(1 for item in changed if item[0] > 1)
    lines.append(f"nets whose wire capacitance differs by more than {limit:.0%}: {len(changed)} "
                 f"({higher} higher in {after}, {len(changed) - higher} lower)")
    kept = [item for item in changed if item[1] not in rerouted]
    lines.append(f"of these, in the ECO's list of changed nets: {len(changed) - len(kept)}, others: {len(kept)}")
    for label, table in spefs.items():
        names = first_nets if label == before else second_nets
        missing = [name for name in names if name not in table]
        lines.append(f"clock nets of {label} without a SPEF entry: {len(missing)} {' '.join(missing[:5])}")
    for title, items in (("largest differences", changed), ("largest differences on nets outside the ECO's list of changed nets", kept)):
        lines.append("")
        lines.append(f"{title} (wire capacitance in fF at the slow corner)")
        lines.append(f"{'net':<40} {'driver':<14} {'fo':>5} {'C_' + before:>10} {'C_' + after:>10} {'ratio':>6} {'changed':>8}")
        for ratio, name, a_cap, b_cap, a_row, b_row in sorted(items, key=lambda item: -abs(item[3] - item[2]))[:12]:
            fanout = a_row["fanout"] if a_row["fanout"] == b_row["fanout"] else f"{a_row['fanout']}>{b_row['fanout']}"
            lines.append(f"{name[:40]:<40} {b_row['driver'][:14]:<14} {fanout:>5} {a_cap * 1000:>10.1f} {b_cap * 1000:>10.1f} "
                         f"{ratio:>6.2f} {'yes' if name in rerouted else 'no':>8}")
    return "\n".join(lines)


def stage_deltas(tables, before, after):
    lines = [f"stage-by-stage change, {after} less {before} (ns)"]
    lines.append(f"{'stage':<5} {'net':<32} {'d_cell':>7} {'d_wire':>7} {'d_arrival':>9} {'d_C_wire_fF':>11} {'d_R_ohm':>8}")
    total = 0.0
    for level, (row, other) in enumerate(zip(tables[before], tables[after])):
        cell = other["cell_delay"] - row["cell_delay"]
        wire = other["wire_delay"] - row["wire_delay"]
        total += cell + wire
        capacitance = (first(other["wire_cap"]) - first(row["wire_cap"])) * 1000
        resistance = other["res"] - row["res"] if other["res"] is not None and row["res"] is not None else None
        lines.append(f"{level:<5} {plain(row['net'])[:32]:<32} {cell:>7.4f} {wire:>7.4f} {total:>9.4f} {capacitance:>11.1f} "
                     f"{number(resistance, 0):>8}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="stage table of a launch clock and clock-net capacitances")
    parser.add_argument("--folder", default="build/ecoclock")
    parser.add_argument("--case", action="append", required=True, help="NAME=SPEF (slow corner) or NAME=")
    parser.add_argument("--nets", action="append", default=[], help="BEFORE:AFTER pair of cases to compare")
    parser.add_argument("--deltas", action="append", default=[], help="BEFORE:AFTER pair of cases, stage by stage")
    parser.add_argument("--limit", type=float, default=0.10)
    parser.add_argument("--rerouted", help="record of the ECO's changes, with its list of rerouted nets")
    args = parser.parse_args()

    folder = Path(args.folder)
    cases, spefs = [], []
    for item in args.case:
        name, _, spef = item.partition("=")
        cases.append(str(folder / name))
        spefs.append(spef or None)
    table, tables = stage_table(cases, spefs)
    print(table.replace(str(folder) + "/", ""))
    for pair in args.deltas:
        before, after = pair.split(":")
        print()
        print(stage_deltas(tables, str(folder / before), str(folder / after)).replace(str(folder) + "/", ""))

    rerouted = set()
    if args.rerouted:
        listing = False
        for line in open(args.rerouted):
            if line.startswith("nets rerouted"):
                listing = True
            elif listing and line.startswith("  "):
                rerouted.add(plain(line.strip()))
            else:
                listing = False
    spef_of = dict(zip(cases, spefs))
    for pair in args.nets:
        before, after = [str(folder / name) for name in pair.split(":")]
        wanted = set()
        for name in (before, after):
            wanted |= {plain(row["net"]) for row in read_table(f"{name}.clock_nets.tsv")}
        spef_tables = {name: spef_nets(spef_of[name], wanted) for name in (before, after) if spef_of.get(name)}
        print()
        print(clock_nets(before, after, args.limit, rerouted, spef_tables).replace(str(folder) + "/", ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
