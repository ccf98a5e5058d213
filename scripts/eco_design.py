#!/usr/bin/env python3
"""Point a copy of design.json at the patched sources of an ECO."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON SOURCE_FOLDER")
    path, folder = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(path))

    # Move the sources, the bench and the model into the copy
    design["files"] = [f"{folder}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = f"{folder}/{design['model']}"

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
