#!/usr/bin/env python3
"""Spare module places"""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="list the spare modules of a DEF with their centres")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Read the components
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"spare_places: FAIL, {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"spare_places: FAIL, no units or components in {args.def_file}")
    scale = float(units.group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    modules = defaultdict(list)
    pattern = r"^\s*-\s+(spare_(\d+)_\w+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, index, master, x, y in re.findall(pattern, components, re.M | re.S):
        modules[int(index)].append((float(x) / scale, float(y) / scale))
    if not modules:
        sys.exit(f"spare_places: FAIL, no spare cell in {args.def_file}")

    # Write one row a module, the mean of its cells' origins
    print(f".. Listed by scripts/spare_places.py from {args.def_file}")
    print()
    rows = [("Module", "x (um)", "y (um)")]
    for index in sorted(modules):
        cells = modules[index]
        rows.append((f"``spare_{index:02d}``", f"{sum(x for x, _ in cells) / len(cells):.1f}",
                     f"{sum(y for _, y in cells) / len(cells):.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(rows[0][column].ljust(widths[column]) for column in range(3)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(row[column].ljust(widths[column]) for column in range(3)).rstrip())
    print(rule)


main()
