#!/usr/bin/env python3
"""Markers of a KLayout report database, by rule; fails on any marker or a report without rules."""

import argparse
import collections
import sys
import xml.etree.ElementTree as tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--label", default="markers")
    arguments = parser.parse_args()

    try:
        root = tree.parse(arguments.report).getroot()
    except (OSError, tree.ParseError) as error:
        sys.exit(f"{arguments.label}: cannot read {arguments.report}: {error}")
    rules = [category.findtext("name") for category in root.iter("category")]
    if not rules:
        sys.exit(f"{arguments.label}: {arguments.report} names no rule, so the deck did not run")
    items = root.find("items")
    if items is None:
        sys.exit(f"{arguments.label}: {arguments.report} has no item list, so the deck did not finish")
    markers = collections.Counter(item.findtext("category", "").strip("'") for item in items.iter("item"))
    for rule, count in sorted(markers.items()):
        print(f"{arguments.label}: {count} markers of {rule}")
    total = sum(markers.values())
    print(f"{arguments.label}: {total} markers over {len(rules)} rules")
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
