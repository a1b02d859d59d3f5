import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

POLYGON_SHAPES = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class DiffError(Exception):
    pass


def placement(array):
    if array.is_complex():
        trans = array.cplx_trans
        place = (trans.angle, trans.mag, trans.is_mirror(), trans.disp.x, trans.disp.y)
    else:
        trans = array.trans
        place = (trans.rot, trans.is_mirror(), trans.disp.x, trans.disp.y)
    if array.is_regular_array():
        place += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
    elif array.size() > 1:
        place += tuple(str(element) for element in array.each_cplx_trans())
    return place


def text_key(text):
    return (text.string, text.x, text.y)


class Content:
    def __init__(self, shapes, instances, arrays):
        self.shapes = shapes
        self.instances = instances
        self.arrays = arrays


class Side:
    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise DiffError(f"{path} is missing")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise DiffError(f"{path} cannot be read: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise DiffError(f"{path} has no cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[index] = (info.layer, info.datatype)
        self.contents = {}

    def has(self, name):
        return self.layout.cell(name) is not None

    def content(self, name):
        if name in self.contents:
            return self.contents[name]
        cell = self.layout.cell(name)

        shapes = {}
        for index, layer in self.layers.items():
            container = cell.shapes(index)
            if container.is_empty():
                continue
            polygons = collections.Counter(shape.polygon.to_bytes() for shape in container.each(POLYGON_SHAPES))
            texts = collections.Counter(text_key(shape.text) for shape in container.each(db.Shapes.STexts))
            for kind, counter in (("shapes", polygons), ("texts", texts)):
                if counter:
                    shapes.setdefault((layer, kind), collections.Counter()).update(counter)

        instances = collections.Counter()
        arrays = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            key = (self.layout.cell_name(array.cell_index), placement(array))
            instances[key] += 1
            arrays[key] = array

        self.contents[name] = Content(shapes, instances, arrays)
        return self.contents[name]

    # flat shape count per layer from the instance multiplicity of every cell
    def totals(self):
        multiplicity = collections.Counter({self.top.cell_index(): 1})
        totals = collections.Counter()
        for index in self.layout.each_cell_top_down():
            if not multiplicity[index]:
                continue
            content = self.content(self.layout.cell_name(index))
            for layer_kind, counter in content.shapes.items():
                totals[layer_kind] += multiplicity[index] * sum(counter.values())
            for key, count in content.instances.items():
                array = content.arrays[key]
                multiplicity[array.cell_index] += multiplicity[index] * count * array.size()
        return totals

    def add_flat(self, change, array, weight):
        indexes = list(self.layers)
        cell = self.layout.cell(array.cell_index)
        for element in array.each_cplx_trans():
            iterator = db.RecursiveShapeIterator(self.layout, cell, indexes)
            iterator.shape_flags = POLYGON_SHAPES | db.Shapes.STexts
            while not iterator.at_end():
                shape = iterator.shape()
                trans = element * iterator.trans()
                layer = self.layers[iterator.layer()]
                if shape.is_text():
                    change[(layer, "texts")][text_key(shape.text.transformed(trans))] += weight
                else:
                    change[(layer, "shapes")][shape.polygon.transformed(trans).to_bytes()] += weight
                iterator.next()


def transformed_key(kind, key, trans):
    if kind == "texts":
        point = trans * db.Point(key[1], key[2])
        return (key[0], point.x, point.y)
    return db.Polygon.from_bytes(key).transformed(trans).to_bytes()


# Cells are matched by name. A cell that is identical in both files, with
# all it instantiates, cancels out. Everything else is flattened into a
# signed count per polygon (after minus before), so shapes that only moved
# between cells or instances still cancel exactly.
class Comparison:
    def __init__(self, before, after):
        self.before = before
        self.after = after
        self.same = {}
        self.differences = {}

    def identical(self, name):
        if name not in self.same:
            result = self.before.has(name) and self.after.has(name)
            if result:
                old = self.before.content(name)
                new = self.after.content(name)
                result = old.shapes == new.shapes and old.instances == new.instances
                result = result and all(self.identical(child) for child, _ in old.instances)
            self.same[name] = result
        return self.same[name]

    def difference(self, name):
        if name in self.differences:
            return self.differences[name]
        old = self.before.content(name)
        new = self.after.content(name)
        change = collections.defaultdict(collections.Counter)

        for layer_kind in set(old.shapes) | set(new.shapes):
            old_shapes = old.shapes.get(layer_kind, collections.Counter())
            new_shapes = new.shapes.get(layer_kind, collections.Counter())
            if old_shapes != new_shapes:
                change[layer_kind].update(new_shapes - old_shapes)
                change[layer_kind].subtract(old_shapes - new_shapes)

        for key in set(old.instances) | set(new.instances):
            old_count = old.instances[key]
            new_count = new.instances[key]
            common = min(old_count, new_count)
            if common and not self.identical(key[0]):
                inner = self.difference(key[0])
                for element in old.arrays[key].each_cplx_trans():
                    for (layer, kind), counter in inner.items():
                        target = change[(layer, kind)]
                        for shape, count in counter.items():
                            target[transformed_key(kind, shape, element)] += common * count
            if old_count > common:
                self.before.add_flat(change, old.arrays[key], common - old_count)
            if new_count > common:
                self.after.add_flat(change, new.arrays[key], new_count - common)

        for layer_kind in list(change):
            change[layer_kind] = collections.Counter({key: count for key, count in change[layer_kind].items() if count})
            if not change[layer_kind]:
                del change[layer_kind]
        self.differences[name] = change
        return change


# The XOR is taken only where shapes changed. Common shapes whose box
# touches a changed shape are drawn on both sides, and common shapes further
# away cannot reach into the XOR.
def xor_area(before, after, layer, counter):
    search = db.Region()
    for key in counter:
        search.insert(db.Polygon.from_bytes(key).bbox())
    regions = []
    for side in (before, after):
        indexes = [index for index, info in side.layers.items() if info == layer]
        if indexes:
            regions.append(db.Region(db.RecursiveShapeIterator(side.layout, side.top, indexes, search, False)))
        else:
            regions.append(db.Region())
    return (regions[0] ^ regions[1]).area()


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source", ""))
        name = properties.findtext("name", "").strip()
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name)
    return names


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="bsu")
    parser.add_argument("--out")
    parser.add_argument("--layer-properties", help="KLayout layer properties for the layer names")
    args = parser.parse_args()

    start = time.time()
    properties = args.layer_properties
    if properties is None and os.environ.get("PDK_ROOT"):
        properties = os.path.join(os.environ["PDK_ROOT"], KIT_LAYER_PROPERTIES)
    names = {}
    if properties and os.path.isfile(properties):
        names = layer_names(properties)
    elif args.layer_properties:
        raise DiffError(f"{args.layer_properties} is missing")
    else:
        print("mask diff: no layer properties found, layers are named by number", file=sys.stderr)

    before = Side(args.before, args.top)
    after = Side(args.after, args.top)
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise DiffError(f"database units differ ({before.layout.dbu} and {after.layout.dbu} um)")

    comparison = Comparison(before, after)
    change = {} if comparison.identical(args.top) else comparison.difference(args.top)
    before_totals = before.totals()
    after_totals = after.totals()

    rows = []
    layers = set(before.layers.values()) | set(after.layers.values())
    for layer in sorted(layers):
        for kind in ("shapes", "texts"):
            counter = change.get((layer, kind), collections.Counter())
            old_total = before_totals[(layer, kind)]
            new_total = after_totals[(layer, kind)]
            texts_only = kind == "shapes" and (before_totals[(layer, "texts")] or after_totals[(layer, "texts")])
            if not (old_total or new_total or counter) and (kind == "texts" or texts_only):
                continue
            removed = sum(-count for count in counter.values() if count < 0)
            added = sum(count for count in counter.values() if count > 0)
            area = "-"
            if kind == "shapes":
                area = "0"
                if counter:
                    area = f"{xor_area(before, after, layer, counter) * before.layout.dbu ** 2:.6f}"
            rows.append((names.get(layer, "-"), f"{layer[0]}/{layer[1]}", kind, old_total, new_total,
                         removed, added, removed + added, area))
    differing = sorted({row[1] for row in rows if row[7]}, key=lambda gds: tuple(map(int, gds.split("/"))))

    header = ("layer", "gds", "kind", "before", "after", "removed", "added", "changed", "xor_um2")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"before: {args.before}", f"after:  {args.after}", f"top:    {args.top}", ""]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[column]) if column < 3 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    # a layer whose shapes differ but whose merged geometry does not keeps its mask
    redrawn = [row[1] for row in rows if row[2] == "shapes" and row[7] and float(row[8]) > 0]
    if differing:
        lines.append(f"differing layers: {' '.join(differing)}")
        lines.append(f"geometry differs: {' '.join(redrawn) if redrawn else 'on no layer'}")
    lines.append(f"mask diff: {len(differing)} layers differ")
    report = "\n".join(lines) + "\n"

    if args.out:
        with open(args.out, "w") as output:
            output.write(report)
    sys.stdout.write(report)
    print(f"compared in {time.time() - start:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except DiffError as error:
        sys.exit(f"mask diff: {error}")
