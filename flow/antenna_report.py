import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description="Count the items of a KLayout antenna report by rule.")
parser.add_argument("report")
parser.add_argument("--label", default="strict antenna")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"{args.label}: {args.report} cannot be read: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    sys.exit(f"{args.label}: {args.report} is not a report database")

names = [category.findtext("name") for category in root.find("categories").iter("category")]
counts = collections.Counter(item.findtext("category").strip("'") for item in root.find("items"))
unknown = set(counts) - set(names)
if unknown:
    sys.exit(f"{args.label}: items in unknown rules {sorted(unknown)}")
rules = ", ".join(f"{name} {counts[name]}" for name in names if counts[name]) or "none"
total = sum(counts.values())
print(f"{args.label}: {total} items in {len(names)} rules ({rules})")
sys.exit(1 if total else 0)
