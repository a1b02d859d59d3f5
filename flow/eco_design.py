#!/usr/bin/env python3
"""Design file of the patched copy, with its paths pointing into the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock, for a speed grade")
    parser.add_argument("--sdc", action="append", default=[],
                        help="constraints of the flow, for a speed grade")
    parser.add_argument("--spec", help="specification of a derivative")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    root = arguments.root.rstrip("/")

    def moved(path):
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    data = f"{root}/tb/data"
    bench["plusargs"] = [f"{run} +data={data}" for run in bench["plusargs"]]

    periods = dict(item.split("=", 1) for item in arguments.clock)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            period = float(periods.pop(clock["port"]))
            clock["period_ns"] = period
            clock["target_ns"] = period
    if periods:
        parser.error(f"no such clock in {arguments.design}: {', '.join(periods)}")
    if arguments.sdc:
        design["flow"]["sdc"] = arguments.sdc
    if arguments.spec:
        design["spec"] = arguments.spec

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
