#!/usr/bin/env python3
# Scan chain cut

import re
import sys

CHAIN = 3


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_chain.py NETLIST CHAINS OUT")
    netlist_path, chains_path, out_path = sys.argv[1:]

    # Pick the middle flop of the chain
    flops = []
    with open(chains_path) as chains:
        for line in chains:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, name = line.split()
            if int(chain) == CHAIN:
                flops.append((int(position), name))
    if not flops:
        sys.exit(f"cut_chain: chain {CHAIN} not found in {chains_path}")
    position, name = sorted(flops)[len(flops) // 2]

    # Tie its scan input high
    with open(netlist_path) as netlist:
        text = netlist.read()
    instance = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if instance is None:
        instance = re.search(r"\b" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if instance is None:
        sys.exit(f"cut_chain: {name} not found in {netlist_path}")
    pins = instance.group(1)
    cut_pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b1)", pins)
    if count != 1:
        sys.exit(f"cut_chain: {name} has {count} SI pins")
    text = text[:instance.start(1)] + cut_pins + text[instance.end(1):]

    with open(out_path, "w") as out:
        out.write(text)
    print(f"cut_chain: chain {CHAIN} cut at position {position}, {name}, SI tied high")


if __name__ == "__main__":
    main()
