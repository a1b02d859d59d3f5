#!/usr/bin/env python3
"""Signal pins of a layout against a reference layout: the same ports, each on the same edge, in the same order."""

import argparse
import re
import sys


def pins_by_edge(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not die or not section:
        sys.exit(f"pin order: {path} has no DIEAREA or no PINS section")
    left, bottom, right, top = (int(value) for value in die.groups())
    edges = {"north": [], "south": [], "west": [], "east": []}
    statements = [part for part in section.group(2).split(";") if part.strip()]
    for statement in statements:
        found = re.search(r"^\s*- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not found:
            sys.exit(f"pin order: unread pin statement in {path}: {statement.strip()[:80]}")
        name, x, y = found.group(1), int(found.group(2)), int(found.group(3))
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        distances = [(top - y, "north"), (y - bottom, "south"), (x - left, "west"), (right - x, "east")]
        edge = min(distances)[1]
        edges[edge].append((x if edge in ("north", "south") else y, name))
    if len(statements) != int(section.group(1)):
        sys.exit(f"pin order: {path} declares {section.group(1)} pins and holds {len(statements)}")
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF whose pin order is kept")
    parser.add_argument("--def", dest="layout", required=True, help="DEF to check")
    arguments = parser.parse_args()

    reference = pins_by_edge(arguments.reference)
    layout = pins_by_edge(arguments.layout)
    failed = False
    for edge in ("north", "west", "east", "south"):
        wanted, seen = reference[edge], layout[edge]
        if wanted == seen:
            print(f"pin order {edge}: {len(seen)} pins in the reference's order, pass")
            continue
        failed = True
        if sorted(wanted) != sorted(seen):
            moved = sorted(set(wanted) ^ set(seen))
            print(f"pin order {edge}: other ports than the reference's: {', '.join(moved[:6])}, FAIL")
        else:
            first = next(index for index, (one, two) in enumerate(zip(wanted, seen)) if one != two)
            print(f"pin order {edge}: position {first} holds {seen[first]} where the reference has {wanted[first]}, FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
