import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Print the worst path of the given timing reports.")
parser.add_argument("--title", required=True)
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

paths = []
for report in args.reports:
    try:
        text = open(report).read()
    except OSError as error:
        sys.exit(f"paths: {report} cannot be read: {error}")
    for block in re.split(r"\n(?=Startpoint: )", text):
        found = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and found:
            paths.append((float(found.group(1)), report, block[:found.end()]))
if not paths:
    sys.exit(f"paths: no path with a slack in {' '.join(args.reports)}")

slack, report, path = min(paths, key=lambda entry: entry[0])
print(f"== {args.title} ({slack:.4f} ns, {report.split('/timing/')[-1]})")
print(path)
print()
