#!/usr/bin/env python3
"""Design file of the patched copy, with its paths pointing into the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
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

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
