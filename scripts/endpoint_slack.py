#!/usr/bin/env python3
"""Worst setup and hold slack of endpoint groups in sign-off timing tables.

Reads the per-endpoint slack rows of the sign-off's sta.tsv files and prints,
for each group of endpoint pins (a glob on the endpoint's register name), the
worst setup and hold slack and the number of endpoints, one line per table.
"""

import fnmatch
import sys


def worst(table, pattern):
    result = {"setup": None, "hold": None}
    count = 0
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 6:
            continue
        kind, value, endpoint = fields[2], float(fields[4]), fields[5]
        register = endpoint.rsplit("/", 1)[0]
        if not fnmatch.fnmatchcase(register, pattern):
            continue
        if kind not in result:
            continue
        count += kind == "setup"
        if result[kind] is None or value < result[kind]:
            result[kind] = value
    return result, count


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: endpoint_slack.py PATTERN TABLE...")
    pattern = sys.argv[1]
    for table in sys.argv[2:]:
        result, count = worst(table, pattern)
        if count == 0:
            sys.exit(f"endpoint_slack: FAIL, no endpoint of {pattern} in {table}")
        setup = result["setup"] * 1000
        hold = "none" if result["hold"] is None else f"{result['hold'] * 1000:+.1f} ps"
        print(f"{table}: {pattern}: {count} endpoints, setup {setup:+.1f} ps, hold {hold}")


if __name__ == "__main__":
    main()
