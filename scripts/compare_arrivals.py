#!/usr/bin/env python3
"""Clock arrivals of the registers that two layouts share, and how far they moved.

Reads two files of 'clock corner pin time' lines, written by the clock check
with CHECK_ARRIVALS, and prints for each clock and corner the registers of
each layout, those of one only, and the largest moves of a shared register.
"""

import sys
from collections import defaultdict


def read(path):
    arrivals = defaultdict(dict)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"compare_arrivals: FAIL, {path}:{number} is not 'clock corner pin time'")
        clock, corner, pin, time = fields
        arrivals[(clock, corner)][pin] = float(time)
    if not arrivals:
        sys.exit(f"compare_arrivals: FAIL, {path} holds no arrival")
    return arrivals


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_arrivals.py BEFORE AFTER")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    if set(before) != set(after):
        sys.exit("compare_arrivals: FAIL, the two files hold other clocks or corners")
    for key in sorted(before):
        old, new = before[key], after[key]
        shared = sorted(set(old) & set(new))
        moves = sorted(((new[pin] - old[pin], pin) for pin in shared), key=lambda item: -abs(item[0]))
        moved = [move for move in moves if abs(move[0]) >= 0.05]
        largest = moves[0] if moves else (0.0, "none")
        print(f"compare_arrivals: {key[0]} {key[1]}: {len(shared)} shared, {len(set(new) - set(old))} added, "
              f"{len(set(old) - set(new))} gone, {len(moved)} moved by 0.05 ps or more, "
              f"largest {largest[0]:+.2f} ps at {largest[1]}")
        for delta, pin in moved[:5]:
            print(f"  {delta:+.2f} ps {pin}")


if __name__ == "__main__":
    main()
