#!/usr/bin/env python3
"""Signal pins of a layout or abstract against a reference: the same ports, each on the same edge, in the same order."""

import argparse
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"pin order: {error}")


def pins_by_edge(path):
    if path.endswith(".lef"):
        return abstract_pins_by_edge(path)
    text = read(path)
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


# pins of an abstract
# A pin's place along its edge is the middle of its shapes. Every shape must
# touch the one edge, and a pin without shapes or on no edge fails the read.
def abstract_pins_by_edge(path):
    text = read(path)
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"pin order: {path} has no MACRO")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(2), re.M)
    if not size:
        sys.exit(f"pin order: {path} has no SIZE")
    if re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", macro.group(2), re.M):
        sys.exit(f"pin order: {path} has an origin away from 0 0")
    right, top = (round(float(value) * 1000) for value in size.groups())
    edges = {"north": [], "south": [], "west": [], "east": []}
    blocks = re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", macro.group(2), re.M | re.S)
    if len(blocks) != len(re.findall(r"^\s*PIN\s", macro.group(2), re.M)):
        sys.exit(f"pin order: {path} holds a PIN block that was not read")
    for name, body in blocks:
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        if re.search(r"^\s*POLYGON\s", body, re.M):
            sys.exit(f"pin order: pin {name} in {path} has a polygon")
        boxes = []
        for numbers in re.findall(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body, re.M):
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in numbers)
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not boxes:
            sys.exit(f"pin order: pin {name} in {path} has no shape")
        sides = set()
        for left, bottom, box_right, box_top in boxes:
            touched = {side for side, on_edge in (("north", box_top == top), ("south", bottom == 0),
                                                  ("west", left == 0), ("east", box_right == right)) if on_edge}
            if len(touched) != 1:
                sys.exit(f"pin order: pin {name} in {path} has a shape on {len(touched)} edges")
            sides |= touched
        if len(sides) != 1:
            sys.exit(f"pin order: pin {name} in {path} has shapes on the edges {sorted(sides)}")
        edge = sides.pop()
        low = min(box[0] if edge in ("north", "south") else box[1] for box in boxes)
        high = max(box[2] if edge in ("north", "south") else box[3] for box in boxes)
        edges[edge].append(((low + high) / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF or LEF abstract (.lef) whose pin order is kept")
    checked = parser.add_mutually_exclusive_group(required=True)
    checked.add_argument("--def", dest="layout", help="DEF to check")
    checked.add_argument("--lef", dest="layout", help="LEF abstract to check")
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
