#!/usr/bin/env python3
import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def category_names(parent, prefix=""):
    names = []
    for category in parent.findall("category"):
        name = prefix + (category.findtext("name") or "").strip("'")
        names.append(name)
        below = category.find("categories")
        if below is not None:
            names += category_names(below, name + ".")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="KLayout marker database (.lyrdb)")
    parser.add_argument("--top", help="top cell that the report must name")
    parser.add_argument("--label", default="markers")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"{args.label}: no readable report: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise SystemExit(f"{args.label}: {args.report} is not a KLayout marker database")
    top = (root.findtext("top-cell") or "").strip()
    if args.top and top != args.top:
        raise SystemExit(f"{args.label}: {args.report} is a report on {top or 'no cell'}, not on {args.top}")

    names = category_names(root.find("categories"))
    if not names:
        raise SystemExit(f"{args.label}: {args.report} holds no rule category, so no rule ran")

    # Nested category paths are written with each name quoted where it holds a dot.
    markers = Counter()
    for item in root.find("items").findall("item"):
        markers[(item.findtext("category") or "").replace("'", "")] += 1

    print(f"{args.label}: {top}, {len(names)} categories: {' '.join(names)}")
    for name in names + sorted(set(markers) - set(names)):
        if markers[name]:
            print(f"  {name:24} {markers[name]} marker{'' if markers[name] == 1 else 's'}")
    total = sum(markers.values())
    print(f"{'PASS' if total == 0 else 'FAIL'}  {args.label}: {total} markers in {len(names)} categories")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
