import argparse
import collections

import numpy as np

from rc_study_guides import LAYERS, add_inputs, guide_features, read_inputs, segments
from rc_study_spread import within


# parallel runs of each net in the guides
# A partner is another net in the same gcell on the same layer, and a run is
# a partner met over at least so many gcells. Gives the run length per gcell
# of the net, the number of such partners, and the longest partner's share.
def parallel_runs(names, guides, gcell, shortest_run):
    occupants = collections.defaultdict(list)
    cells_of = collections.defaultdict(list)
    for name, boxes in guides.items():
        for layer, _, cells in segments(boxes, gcell):
            cells_of[name].extend((layer, *cell) for cell in cells)
            for cell in cells:
                occupants[(layer, *cell)].append(name)
    runs = np.zeros((len(names), 3))
    for row, name in enumerate(names):
        shared = collections.Counter()
        for cell in cells_of[name]:
            shared.update(other for other in set(occupants[cell]) if other != name)
        count = max(len(cells_of[name]), 1)
        long_runs = [value for value in shared.values() if value >= shortest_run]
        runs[row] = (sum(long_runs) / count, len(long_runs), max(shared.values(), default=0) / count)
    return runs


def main():
    parser = argparse.ArgumentParser(description="Estimate from the rules, corrected per net for track usage and "
                                     "parallel runs, fit on one half of the die and checked on the other.")
    add_inputs(parser)
    parser.add_argument("--run", type=int, default=5, help="shortest parallel run, gcells")
    args = parser.parse_args()

    names, estimate, extracted, guides, gcell, dbu, tracks = read_inputs(args)
    length, occupancy, _, position = guide_features(names, guides, gcell, tracks, dbu)
    runs = parallel_runs(names, guides, gcell, args.run)
    print(f"shortest parallel run: {args.run} gcells ({args.run * gcell / dbu:g} um) on {', '.join(LAYERS)}")

    total = np.array([extracted[name].total for name in names])
    guess = np.array([estimate[name].total for name in names])
    target = np.log(total / guess)
    guide_length = length.sum(axis=1)
    terms = {
        "track usage": occupancy.sum(axis=1) / guide_length,
        "parallel run per gcell": runs[:, 0],
        "partners": runs[:, 1],
        "longest partner share": runs[:, 2],
        "log of the guide length": np.log(guide_length),
    }
    for label, values in terms.items():
        print(f"{label}: correlation with log(extraction over estimate) {np.corrcoef(values, target)[0, 1]:.3f}")

    # correction fit on one half, checked on the other
    columns = np.column_stack(list(terms.values()) + [np.ones(len(names))])
    west = position < np.median(position)
    print(f"estimate over extraction before correction: {within(guess / total):.1f}% within 10%")
    for fit_rows, check_rows, direction in ((west, ~west, "west on east"), (~west, west, "east on west")):
        coefficients = np.linalg.lstsq(columns[fit_rows], target[fit_rows], rcond=None)[0]
        ratio = guess * np.exp(columns @ coefficients) / total
        print(f"corrected estimate, {direction}: fit {within(ratio[fit_rows]):.1f}%, "
              f"checked {within(ratio[check_rows]):.1f}% within 10%, "
              f"uncorrected on the checked half {within(guess[check_rows] / total[check_rows]):.1f}%")


if __name__ == "__main__":
    main()
