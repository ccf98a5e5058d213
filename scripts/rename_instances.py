#!/usr/bin/env python3
"""Instances of a flat netlist renamed."""

import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_instances.py NAMES NETLIST COPY")
    names = {}
    for line in open(sys.argv[1]):
        words = line.split("#", 1)[0].split()
        if len(words) == 2:
            names[words[0]] = words[1]
    declaration = re.compile(r"^(\s*\S+\s+)(\\\S+\s|\S+)(\s*\()")
    renamed = 0
    with open(sys.argv[3], "w") as out:
        for line in open(sys.argv[2]):
            match = declaration.match(line)
            if match:
                name = match.group(2).strip().lstrip("\\")
                if name in names:
                    line = match.group(1) + escaped(names.pop(name)) + match.group(3) + line[match.end():]
                    renamed += 1
            out.write(line)
    if names:
        sys.exit(f"rename_instances: FAIL, no instance {' '.join(sorted(names))} in {sys.argv[2]}")
    print(f"rename_instances: {renamed} instances renamed in {sys.argv[3]}")


if __name__ == "__main__":
    main()
