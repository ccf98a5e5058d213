#!/usr/bin/env python3
"""Instances of a metal-only ECO against its release."""

import sys

from def_components import read_def

SHOWN = 10


# Exit 0 passes, 1 fails and 2 could not compare
def main():
    if len(sys.argv) != 3:
        print("usage: check_components.py BASE_DEF ECO_DEF")
        sys.exit(2)
    base_path, eco_path = sys.argv[1:]
    try:
        base_units, base, _ = read_def(base_path, sections=("COMPONENTS",))
        eco_units, eco, _ = read_def(eco_path, sections=("COMPONENTS",))
    except (OSError, ValueError) as error:
        print(f"check_components: FAIL, cannot read the layouts: {error}")
        sys.exit(2)
    if not base or not eco:
        print(f"check_components: FAIL, no components in {base_path if not base else eco_path}")
        sys.exit(2)
    if base_units != eco_units:
        print(f"check_components: FAIL, the DEF units differ ({base_units} and {eco_units})")
        sys.exit(1)
    print(f"check_components: {len(base)} instances in {base_path}, {len(eco)} in {eco_path}")

    # Compare by name
    fields = ("master", "x", "y", "orientation", "status")
    problems = {"added": [], "removed": [], "changed": []}
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            problems["removed"].append(f"{name} {base[name][0]}")
        elif name not in base:
            problems["added"].append(f"{name} {eco[name][0]}")
        elif base[name] != eco[name]:
            differences = [f"{field} {old} to {new}" for field, old, new in zip(fields, base[name], eco[name]) if old != new]
            problems["changed"].append(f"{name}: " + ", ".join(differences))
    for kind, items in problems.items():
        for item in items[:SHOWN]:
            print(f"  {kind:8s} {item}")
        if len(items) > SHOWN:
            print(f"  {kind:8s} and {len(items) - SHOWN} more")
    failed = sum(len(items) for items in problems.values())
    summary = ", ".join(f"{len(items)} {kind}" for kind, items in problems.items())
    if failed:
        print(f"check_components: FAIL, {summary}")
        sys.exit(1)
    print(f"check_components: PASS, every instance keeps its master, place, orientation and status ({summary})")


if __name__ == "__main__":
    main()
