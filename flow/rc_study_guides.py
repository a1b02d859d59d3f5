import argparse
import collections
import os
import re

import numpy as np

import measure_rc
from rc_study_spread import relative_fit, spread, study_nets, within

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def read_guides(path):
    guides = {}
    name = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if fields == ["("]:
                boxes = []
            elif fields == [")"]:
                guides[measure_rc.plain(name)] = boxes
            elif len(fields) == 1:
                name = fields[0]
            elif len(fields) == 5 and all(re.fullmatch(r"-?\d+", value) for value in fields[:4]):
                boxes.append((*map(int, fields[:4]), fields[4]))
            else:
                measure_rc.fail(f"{path} line {number} does not parse: {line.strip()}")
    if not guides:
        measure_rc.fail(f"{path} holds no guide")
    return guides


# gcell size from the guides
# Every box spans whole gcells, so its short side is one gcell.
def gcell_size(guides):
    sides = collections.Counter(min(x1 - x0, y1 - y0) for boxes in guides.values() for x0, y0, x1, y1, _ in boxes)
    return sides.most_common(1)[0][0]


# track pitch across each layer's preferred direction
def track_pitches(tracks_path, lef_path):
    pitches = {}
    with open(tracks_path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) == 4:
                pitches[(fields[0], fields[1])] = float(fields[3])
    lef = measure_rc.read(lef_path)
    result = {}
    for layer in LAYERS:
        direction = re.search(rf"^LAYER {layer}\b.*?DIRECTION\s+(\w+)", lef, re.M | re.S)
        axis = {"VERTICAL": "X", "HORIZONTAL": "Y"}.get(direction.group(1) if direction else "")
        if (layer, axis) not in pitches:
            measure_rc.fail(f"no track pitch across {layer} in {tracks_path} and {lef_path}")
        result[layer] = pitches[(layer, axis)]
    return result


# wire segments: boxes on the signal layers longer than one gcell
def segments(boxes, gcell):
    for x0, y0, x1, y1, layer in boxes:
        if layer in LAYERS and max(x1 - x0, y1 - y0) > gcell:
            cells = [(column, row) for column in range(x0 // gcell, x1 // gcell)
                     for row in range(y0 // gcell, y1 // gcell)]
            yield layer, max(x1 - x0, y1 - y0) - gcell, cells


def usage_map(guides, gcell):
    usage = {layer: collections.Counter() for layer in LAYERS}
    for boxes in guides.values():
        for layer, _, cells in segments(boxes, gcell):
            usage[layer].update(cells)
    return usage


# per-net guide length, usage-weighted length and crossing-weighted length
# by layer, and the mean x of the net's boxes. A net's own segment is taken
# off the usage of its layer, not off the crossings.
def guide_features(names, guides, gcell, tracks, dbu):
    usage = usage_map(guides, gcell)
    per_gcell = {layer: gcell / dbu / pitch for layer, pitch in tracks.items()}
    length = np.zeros((len(names), len(LAYERS)))
    occupancy = np.zeros_like(length)
    crossing = np.zeros_like(length)
    position = np.zeros(len(names))
    for row, name in enumerate(names):
        boxes = guides.get(name)
        if not boxes:
            measure_rc.fail(f"net {name} has no guide")
        position[row] = np.mean([(x0 + x1) / 2 for x0, _, x1, _, _ in boxes])
        for layer, extent, cells in segments(boxes, gcell):
            column = LAYERS.index(layer)
            neighbours = [LAYERS[index] for index in (column - 1, column + 1) if 0 <= index < len(LAYERS)]
            own = np.mean([usage[layer][cell] - 1 for cell in cells]) / per_gcell[layer]
            across = np.mean([sum(usage[other][cell] / per_gcell[other] for other in neighbours) for cell in cells])
            length[row, column] += extent / dbu
            occupancy[row, column] += extent / dbu * own
            crossing[row, column] += extent / dbu * across
    return length, occupancy, crossing, position


def kit_file(variable, path):
    if variable not in os.environ:
        measure_rc.fail(f"{variable} must be set to find {path}")
    return os.path.join(os.environ[variable], path)


def add_inputs(parser):
    parser.add_argument("--guides", required=True, help="route guides written from the global-route database")
    parser.add_argument("--estimate", required=True, help="SPEF of the estimate from the rules, on the same database")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the net lengths")
    parser.add_argument("--tracks", help="track file, the kit's by default")
    parser.add_argument("--tech-lef", help="technology LEF, the platform's by default")


def read_inputs(args):
    names, estimate, extracted, _ = study_nets(args.estimate, args.extracted, args.def_path)
    guides = read_guides(args.guides)
    dbu = measure_rc.def_units(measure_rc.read(args.def_path)[:100000], args.def_path)
    tracks = track_pitches(
        args.tracks or kit_file("PDK_ROOT", "ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info"),
        args.tech_lef or kit_file("FLOW_HOME", "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    return names, estimate, extracted, guides, gcell_size(guides), dbu, tracks


def main():
    parser = argparse.ArgumentParser(description="Net capacitance from the route guides' length and track usage "
                                     "per layer, fit on one half of the die and checked on the other.")
    add_inputs(parser)
    args = parser.parse_args()

    names, estimate, extracted, guides, gcell, dbu, tracks = read_inputs(args)
    print(f"gcell {gcell / dbu:g} um, tracks per gcell: "
          + ", ".join(f"{layer} {gcell / dbu / pitch:.1f}" for layer, pitch in tracks.items()))

    length, occupancy, crossing, position = guide_features(names, guides, gcell, tracks, dbu)
    total = np.array([extracted[name].total for name in names])
    guess = np.array([estimate[name].total for name in names])
    pins = np.array([len(extracted[name].pins) for name in names])
    west = position < np.median(position)
    print(f"halves at x = {np.median(position) / dbu:.1f} um: west {west.sum()} nets, east {(~west).sum()} nets")

    # usage against extraction
    usage = occupancy.sum(axis=1) / length.sum(axis=1)
    print(f"track usage: mean {usage.mean():.3f}, correlation with the extracted fF/um "
          f"{np.corrcoef(usage, total / length.sum(axis=1))[0, 1]:.2f}, with extraction over the estimate "
          f"{np.corrcoef(usage, total / guess)[0, 1]:.2f}")

    # fits on one half, checked on the other
    models = {
        "guide length per layer": np.column_stack([length, pins]),
        "guide length and track usage per layer": np.column_stack([length, occupancy, pins]),
        "with crossings of the adjacent layers": np.column_stack([length, occupancy, crossing, pins]),
    }
    for label, columns in models.items():
        for fit_rows, check_rows, direction in ((west, ~west, "west on east"), (~west, west, "east on west")):
            ratio = relative_fit(columns, total, fit_rows)
            print(f"{label}, {direction}: fit {within(ratio[fit_rows]):.1f}%, checked {within(ratio[check_rows]):.1f}% "
                  f"within 10%, {spread(ratio[check_rows])}")


if __name__ == "__main__":
    main()
