import argparse

import numpy as np

import measure_rc

LENGTH_BANDS = ((100, 200), (200, 400), (400, 800), (800, np.inf))
COUPLING_BANDS = ((0.0, 0.2), (0.2, 0.35), (0.35, 0.5), (0.5, np.inf))


def study_nets(estimate_path, extracted_path, def_path, shortest=100.0):
    estimate = measure_rc.spef_nets(estimate_path)
    extracted = measure_rc.spef_nets(extracted_path, detail=True)
    lengths = measure_rc.routed_lengths(def_path)
    names = measure_rc.compared_nets(estimate, extracted, lengths, shortest)[1]
    if not names:
        measure_rc.fail(f"no net over {shortest:g} um is in both {estimate_path} and {extracted_path}")
    return names, estimate, extracted, lengths


def within(ratio, tolerance=10.0):
    return 100.0 * np.mean(np.abs(ratio - 1) <= tolerance / 100)


def spread(ratio):
    low, median, high = np.percentile(ratio, [10, 50, 90])
    return f"median {median:.3f}, 10th to 90th {low:.3f} to {high:.3f}"


# least squares on the relative error, fit on some rows and given for all
def relative_fit(columns, target, rows):
    coefficients = np.linalg.lstsq(columns[rows] / target[rows, None], np.ones(rows.sum()), rcond=None)[0]
    return columns @ coefficients / target


def band_label(low, high, unit):
    return f"{low:g}{unit} and over" if high == np.inf else f"{low:g}{unit} to {high:g}{unit}"


def design_flow(path):
    with open(path) as channel:
        for line in channel:
            if line.startswith("*DESIGN_FLOW"):
                return line.split(None, 1)[1].strip()
            if line.startswith("*D_NET"):
                break
    return "none"


def main():
    parser = argparse.ArgumentParser(description="Spread of the global-route capacitance estimate against "
                                     "extraction, and its causes.")
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF of the extraction")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the net lengths")
    parser.add_argument("--length", type=float, default=100.0, help="shortest net counted, um")
    args = parser.parse_args()

    names, estimate, extracted, lengths = study_nets(args.estimate, args.extracted, args.def_path, args.length)
    layers = sorted({layer for name in names for layer in lengths[name]})
    total = np.array([extracted[name].total for name in names])
    ground = np.array([extracted[name].ground for name in names])
    coupling = np.array([extracted[name].coupling for name in names])
    guess = np.array([estimate[name].total for name in names])
    routed = np.array([[lengths[name].get(layer, 0.0) for layer in layers] for name in names])
    wire = routed.sum(axis=1)
    pins = np.array([len(extracted[name].pins) for name in names])
    ratio = guess / total
    share = coupling / total

    # comparison check
    alike = sum(sorted(extracted[name].pins) == sorted(estimate[name].pins) for name in names)
    print(f"nets over {args.length:g} um: {len(names)}, with the same pins in both files: {alike}")
    print(f"design flow: estimate {design_flow(args.estimate)}, extraction {design_flow(args.extracted)}")
    print(f"extracted ground plus coupling over the total, median: {np.median((ground + coupling) / total):.3f}")

    # spread and coupling
    print(f"estimate over extraction: {within(ratio):.1f}% within 10%, {spread(ratio)}")
    low, middle, high = np.percentile(share, [10, 50, 90])
    print(f"coupling share: 10th {100 * low:.1f}%, median {100 * middle:.1f}%, 90th {100 * high:.1f}%, "
          f"correlation with the ratio {np.corrcoef(share, ratio)[0, 1]:.2f}")
    extracted_per_um = 1e3 * total / wire
    estimate_per_um = 1e3 * guess / wire
    low, high = np.percentile(extracted_per_um, [10, 90])
    print(f"extracted fF/um: 10th to 90th {low:.3f} to {high:.3f}, "
          f"correlation with the coupling share {np.corrcoef(extracted_per_um, share)[0, 1]:.2f}")
    low, high = np.percentile(estimate_per_um, [10, 90])
    print(f"estimate fF/um: 10th to 90th {low:.3f} to {high:.3f}, "
          f"correlation with the extracted fF/um {np.corrcoef(estimate_per_um, extracted_per_um)[0, 1]:.2f}")

    # bands of coupling share and length
    for low, high in COUPLING_BANDS:
        rows = (share >= low) & (share < high)
        print(f"coupling share {band_label(100 * low, 100 * high, '%')}: {rows.sum()} nets, "
              f"{within(ratio[rows]):.1f}% within 10%, {spread(ratio[rows])}")
    for low, high in LENGTH_BANDS:
        rows = (wire > low) & (wire <= high)
        print(f"length {band_label(low, high, ' um')}: {rows.sum()} nets, "
              f"{within(ratio[rows]):.1f}% within 10%, {spread(ratio[rows])}")

    # routed lengths as an upper bound
    columns = np.column_stack([routed, pins, np.ones(len(names))])
    fitted = relative_fit(columns, total, np.ones(len(names), dtype=bool))
    print(f"routed length per layer ({', '.join(layers)}) and pins, fit on all nets: {within(fitted):.1f}% within 10%")


if __name__ == "__main__":
    main()
