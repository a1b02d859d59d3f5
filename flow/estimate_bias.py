import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure_rc  # noqa: E402

LENGTH_BINS = ((0, 20, "under 20 um"), (20, 100, "20 to 100 um"), (100, float("inf"), "over 100 um"))
FANOUT_BINS = ((1, 2, "1"), (2, 4, "2 to 3"), (4, 8, "4 to 7"), (8, float("inf"), "8 and over"))


def fail(message):
    print(f"estimate bias: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(error)


def median(values):
    return statistics.median(values) if values else float("nan")


# driver cell and fanout from the extraction's connections
def driver_and_fanout(net):
    driver = ""
    loads = 0
    for _, _, direction, cell in net.pins:
        if direction == "O" and cell:
            driver = cell
        elif direction in measure_rc.LOAD_DIRECTIONS:
            loads += 1
    return driver, loads


def strength(cell):
    match = re.search(r"_(\d+)$", cell)
    if not match:
        return "other"
    drive = int(match.group(1))
    return "1" if drive == 1 else "2" if drive == 2 else "4 and over"


def layer_mix(layers):
    share = sum(length for layer, length in layers.items() if layer in ("Metal4", "Metal5")) / sum(layers.values())
    return "Metal4-5 over 50%" if share > 0.5 else "Metal4-5 1 to 50%" if share > 0 else "Metal1-3 only"


# global-route lengths from report_wire_length -global_route -verbose -file
def guide_lengths(path):
    lengths = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "grt:":
            lengths[measure_rc.plain(fields[1])] = float(fields[2])
    if not lengths:
        fail(f"{path} holds no global-route length")
    return lengths


# endpoints of a timing session: name, slack in ns and the pins of its worst path
def endpoints(path):
    found = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) < 3:
            fail(f"{path} has a line without slack and pins: {line!r}")
        try:
            found[fields[0]] = (float(fields[1]), fields[2:])
        except ValueError:
            fail(f"{path} has a slack that is not a number: {line!r}")
    if not found:
        fail(f"{path} holds no endpoint")
    return found


# nets driven on the paths to the worst endpoints
def path_nets(path, count, extracted):
    drivers = {}
    for name, net in extracted.items():
        for instance, pin, direction, cell in net.pins:
            if direction == "O":
                drivers[f"{instance}/{pin}" if pin else instance] = name
    worst = sorted(endpoints(path).values(), key=lambda entry: entry[0])[:count]
    nets = {drivers[pin] for _, pins in worst for pin in pins if pin in drivers}
    if not nets:
        fail(f"no driver pin of the paths in {path} is in the extraction")
    return nets


def row(label, ratios, differences, tolerance=10.0):
    if not ratios:
        return f"{label:<24} {0:>6}"
    close = 100.0 * sum(abs(ratio - 1) <= tolerance / 100 for ratio in ratios) / len(ratios)
    ordered = sorted(ratios)
    low = ordered[len(ordered) // 10]
    high = ordered[(9 * len(ordered)) // 10]
    return (f"{label:<24} {len(ratios):>6} {median(ratios):>7.3f} {low:>6.3f} {high:>6.3f} {close:>7.1f} "
            f"{median(differences):>+8.2f} {sum(differences) / len(differences):>+8.2f}")


HEADER = (f"{'bin':<24} {'nets':>6} {'median':>7} {'p10':>6} {'p90':>6} {'in 10%':>7} {'med fF':>8} {'mean fF':>8}")


def table(title, records, key, order):
    lines = [title, HEADER]
    for label in order:
        chosen = [record for record in records if key(record) == label]
        lines.append(row(label, [record["ratio"] for record in chosen], [record["difference"] for record in chosen]))
    lines.append(row("all", [record["ratio"] for record in records], [record["difference"] for record in records]))
    return "\n".join(lines)


def bin_of(value, bins):
    for low, high, label in bins:
        if low <= value < high:
            return label
    return "other"


def compare_nets(args):
    estimate = measure_rc.spef_nets(args.estimate)
    extracted = measure_rc.spef_nets(args.extracted, detail=True)
    lengths = measure_rc.routed_lengths(args.def_path)
    guides = guide_lengths(args.guides) if args.guides else {}
    estimated_lengths = {}
    if args.unit_estimate:
        estimated_lengths = {name: net.total * 1e3 for name, net in measure_rc.spef_nets(args.unit_estimate).items()}

    records = []
    for name, layers in lengths.items():
        routed = sum(layers.values())
        if name not in estimate or name not in extracted or routed <= 0 or extracted[name].total <= 0:
            continue
        driver, fanout = driver_and_fanout(extracted[name])
        if not driver or fanout == 0:
            continue
        reference = extracted[name].total
        wire = estimate[name].total
        records.append({
            "name": name, "routed": routed, "guide": guides.get(name), "length": estimated_lengths.get(name),
            "driver": driver, "fanout": fanout, "estimate": wire * 1e3, "extracted": reference * 1e3,
            "ratio": wire / reference, "difference": (wire - reference) * 1e3,
            "coupling": extracted[name].coupling / extracted[name].total, "mix": layer_mix(layers),
        })
    if not records:
        fail("no net is in the DEF and both SPEF files")

    lengths_of = [label for _, _, label in LENGTH_BINS]
    strengths = ["1", "2", "4 and over", "other"]
    shares = (("under 20%", 0, 0.2), ("20 to 35%", 0.2, 0.35), ("35 to 50%", 0.35, 0.5), ("50% and over", 0.5, 2))
    by_length = lambda record: bin_of(record["routed"], LENGTH_BINS)
    by_strength = lambda record: strength(record["driver"])
    by_coupling = lambda record: next(label for label, low, high in shares if low <= record["coupling"] < high)

    print(f"estimate {args.estimate}")
    print(f"extraction {args.extracted}")
    print(f"{len(records)} signal nets with a driver, a load and a routed length")
    print("ratio is estimated over extracted wire capacitance, differences in fF\n")
    print(table("by routed length", records, by_length, lengths_of))
    print()
    print(table("by fanout", records, lambda record: bin_of(record["fanout"], FANOUT_BINS),
                [label for _, _, label in FANOUT_BINS]))
    print()
    print(table("by driver strength", records, by_strength, strengths))
    print()
    print(table("by layer mix of the detailed route", records, lambda record: record["mix"],
                ["Metal1-3 only", "Metal4-5 1 to 50%", "Metal4-5 over 50%"]))
    print()
    print(table("by coupling share of the extraction", records, by_coupling, [label for label, _, _ in shares]))

    # length against capacitance per micron
    # The drawn length is that of the tool's own wires over the global
    # route, read from an estimate made at 1 fF/um on every layer.
    if estimated_lengths or guides:
        print("\nlength and capacitance per micron, medians")
        print(f"{'bin':<24} {'nets':>6} {'drawn/routed':>12} {'guides/routed':>13} "
              f"{'estimate fF/drawn um':>20} {'extracted fF/routed um':>22}")
        for low, high, label in LENGTH_BINS:
            chosen = [record for record in records if low <= record["routed"] < high]
            drawn = [record["length"] / record["routed"] for record in chosen if record["length"]]
            guided = [record["guide"] / record["routed"] for record in chosen if record["guide"]]
            print(f"{label:<24} {len(chosen):>6} {median(drawn):>12.3f} {median(guided):>13.3f} "
                  f"{median([record['estimate'] / record['length'] for record in chosen if record['length']]):>20.4f} "
                  f"{median([record['extracted'] / record['routed'] for record in chosen]):>22.4f}")

    # nets of the worst paths
    for path in args.worst or []:
        nets = path_nets(path, args.count, extracted)
        chosen = [record for record in records if record["name"] in nets]
        print(f"\nnets driven on the paths to the {args.count} worst endpoints of {path} ({len(chosen)} nets)")
        print(table("by routed length", chosen, by_length, lengths_of))
        print(f"{'median coupling share':<24} {median([record['coupling'] for record in chosen]):>14.3f}")
        print(table("by driver strength", chosen, by_strength, strengths))

    if args.nets:
        with open(args.nets, "w") as channel:
            channel.write("net driver fanout routed_um estimated_um estimate_fF extracted_fF ratio coupling\n")
            for record in records:
                channel.write(f"{record['name']} {record['driver']} {record['fanout']} {record['routed']:.2f} "
                              f"{record['length'] or 0:.2f} {record['estimate']:.3f} {record['extracted']:.3f} "
                              f"{record['ratio']:.4f} {record['coupling']:.3f}\n")


def spread(label, differences):
    ordered = sorted(differences)
    if not ordered:
        return f"{label:<24} {0:>6}"
    return (f"{label:<24} {len(ordered):>6} {statistics.mean(ordered):>+7.3f} {statistics.pstdev(ordered):>6.3f} "
            f"{ordered[len(ordered) // 20]:>+7.3f} {ordered[(19 * len(ordered)) // 20]:>+7.3f} {ordered[0]:>+7.3f}")


SPREAD_HEADER = f"{'':<24} {'ends':>6} {'mean':>7} {'sd':>6} {'p5':>7} {'p95':>7} {'least':>7}"
SLACK_BINS = ((0, 1.25), (1.25, 1.5), (1.5, 1.75), (1.75, 2.0), (2.0, 2.5))


def compare_endpoints(args):
    extracted = {name: slack for name, (slack, _) in endpoints(args.extracted).items()}
    print(f"extraction {args.extracted}: {len(extracted)} endpoints, WNS {min(extracted.values()):.3f} ns")
    print("differences are extracted minus estimated endpoint slack, ns; negative where the estimate is optimistic")
    for path in args.estimate:
        estimated = {name: slack for name, (slack, _) in endpoints(path).items()}
        common = [name for name in estimated if name in extracted]
        if not common:
            fail(f"{path} and {args.extracted} share no endpoint")
        difference = {name: extracted[name] - estimated[name] for name in common}
        print(f"\nestimate {path}: {len(common)} endpoints in both, WNS {min(estimated.values()):.3f} ns")
        print(SPREAD_HEADER)
        for count in (20, 100, 500):
            worst = sorted(common, key=lambda name: estimated[name])[:count]
            print(spread(f"{count} worst estimated", [difference[name] for name in worst]))
            worst = sorted(common, key=lambda name: extracted[name])[:count]
            print(spread(f"{count} worst extracted", [difference[name] for name in worst]))

        # Binned by the mean of both slacks, so that neither side picks the endpoints.
        for low, high in SLACK_BINS:
            chosen = [name for name in common if low <= (estimated[name] + extracted[name]) / 2 < high]
            print(spread(f"mean slack {low:.2f}-{high:.2f}", [difference[name] for name in chosen]))
        for low, high in SLACK_BINS:
            chosen = [name for name in common if low <= estimated[name] < high]
            print(spread(f"estimated {low:.2f}-{high:.2f}", [difference[name] for name in chosen]))

        # repair by a margin on the estimate
        # Endpoints under the target once extracted need repair. The margin
        # is the least that flags all, or all but a share, of them.
        print(f"{'target ns':>9} {'need':>5} {'caught':>6} {'margin':>7} {'flagged':>7} {'not needed':>10}")
        for target in args.targets:
            need = sorted(estimated[name] for name in common if extracted[name] < target)
            if not need:
                continue
            for share in (1.0, 0.95):
                threshold = need[max(0, -(-int(share * len(need) * 1000) // 1000) - 1)]
                flagged = [name for name in common if estimated[name] <= threshold]
                spare = sum(extracted[name] >= target for name in flagged)
                print(f"{target:>9.2f} {len(need):>5} {share:>6.0%} {threshold - target:>+7.3f} {len(flagged):>7} {spare:>10}")


# slack of each compared path, from a table of compare_paths.py
def compared_paths(path):
    rows = {}
    for line in read(path).splitlines():
        match = re.match(r"^\s*(\d+) (through|ends)\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s.*\s(\S+)$", line)
        if match:
            rows[int(match.group(1))] = (float(match.group(3)), float(match.group(4)), match.group(5))
    if not rows:
        fail(f"{path} holds no compared path")
    return rows


def compare_worst(args):
    before = compared_paths(args.before)
    after = compared_paths(args.after)
    if sorted(before) != sorted(after) or any(before[rank][2] != after[rank][2] for rank in before):
        fail(f"{args.before} and {args.after} do not compare the same paths")
    ends = [{name: slack for name, (slack, _) in endpoints(path).items()} for path in
            (args.before_endpoints, args.after_endpoints, args.extracted_endpoints)]
    print("slack of the same path (pins and edges forced) and of its endpoint (worst path to it), ns")
    print(f"{'path':>4} {'path before':>11} {'after':>6} {'extracted':>9} {'end before':>10} {'after':>6} "
          f"{'extracted':>9}  endpoint")
    totals = [0.0] * 6
    for rank in sorted(before):
        name = before[rank][2] + "/D"
        values = [before[rank][0], after[rank][0], before[rank][1]] + [side.get(name, float("nan")) for side in ends]
        totals = [total + value for total, value in zip(totals, values)]
        print(f"{rank:>4} {values[0]:>11.3f} {values[1]:>6.3f} {values[2]:>9.3f} {values[3]:>10.3f} {values[4]:>6.3f} "
              f"{values[5]:>9.3f}  {before[rank][2]}")
    count = len(before)
    print(f"{'mean':>4} {totals[0] / count:>11.3f} {totals[1] / count:>6.3f} {totals[2] / count:>9.3f} "
          f"{totals[3] / count:>10.3f} {totals[4] / count:>6.3f} {totals[5] / count:>9.3f}")


def main():
    parser = argparse.ArgumentParser(description="Bias of the global-route estimate against extraction.")
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="wire capacitance net by net, by bin")
    nets.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    nets.add_argument("--extracted", required=True, help="SPEF of the extraction")
    nets.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the net lengths")
    nets.add_argument("--guides", help="global-route lengths, from report_wire_length -global_route -file")
    nets.add_argument("--unit-estimate", help="estimate written with 1 fF/um on every layer, for its wire length")
    nets.add_argument("--worst", nargs="+", help="endpoint files whose worst paths' nets are tabled")
    nets.add_argument("--count", type=int, default=20, help="worst endpoints taken from each endpoint file")
    nets.add_argument("--nets", help="writes one line per net to this file")
    nets.set_defaults(run=compare_nets)

    ends = commands.add_parser("endpoints", help="setup slack endpoint by endpoint")
    ends.add_argument("--estimate", required=True, nargs="+", help="endpoint files timed on estimates")
    ends.add_argument("--extracted", required=True, help="endpoint file timed on the extraction")
    ends.add_argument("--targets", type=float, nargs="+", default=[1.0, 1.25, 1.5, 1.75],
                      help="extracted slacks under which an endpoint needs repair, ns")
    ends.set_defaults(run=compare_endpoints)

    worst = commands.add_parser("paths", help="the compared worst paths before and after a correction")
    worst.add_argument("--before", required=True, help="table of compare_paths.py on the first estimate")
    worst.add_argument("--after", required=True, help="table of compare_paths.py on the corrected estimate")
    worst.add_argument("--before-endpoints", required=True, help="endpoint file of the first estimate")
    worst.add_argument("--after-endpoints", required=True, help="endpoint file of the corrected estimate")
    worst.add_argument("--extracted-endpoints", required=True, help="endpoint file of the extraction")
    worst.set_defaults(run=compare_worst)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
