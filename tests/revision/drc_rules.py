#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description="Counts the markers of a KLayout DRC report by rule.")
    parser.add_argument("report_db", help="the .lyrdb file of the DRC run")
    parser.add_argument("--allow", nargs="*", default=[], help="rules whose markers are accepted")
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    if not os.path.isfile(args.report_db):
        print(f"drc_rules: no file {args.report_db}")
        return 2
    try:
        root = ElementTree.parse(args.report_db).getroot()
    except ElementTree.ParseError as error:
        print(f"drc_rules: {args.report_db} cannot be read: {error}")
        return 2
    if root.find("items") is None:
        print(f"drc_rules: {args.report_db} has no items section")
        return 2
    markers = Counter()
    for item in root.find("items").findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            print(f"drc_rules: {args.report_db} has a marker without a rule")
            return 2
        markers[category.text.strip("'\"")] += 1

    lines = [f"report: {args.report_db}", f"{'rule':<12} {'markers':>8}  verdict"]
    refused = []
    for rule, count in sorted(markers.items()):
        accepted = rule in args.allow
        lines.append(f"{rule:<12} {count:>8}  {'accepted' if accepted else 'NOT ACCEPTED'}")
        if not accepted:
            refused.append(rule)
    if not markers:
        lines.append("(no markers)")
    lines.append(f"FAIL: markers of {', '.join(refused)}" if refused else "PASS: no markers outside the accepted rules")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
