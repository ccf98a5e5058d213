#!/usr/bin/env python3
"""Nets whose pins differ between two netlists."""

import sys
from collections import defaultdict

from eco_cones import Netlist


def pins_by_net(netlist):
    pins = defaultdict(set)
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            pins[net].add((name, pin))
    for port in netlist.ports:
        pins[port].add(("port", port))
    for left, right in netlist.assigns.items():
        pins[right].add(("assign", left))
    return pins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: changed_nets.py RELEASE.v ECO.v NETS")
    release = pins_by_net(Netlist(sys.argv[1]))
    eco = pins_by_net(Netlist(sys.argv[2]))
    changed = sorted(net for net, pins in eco.items() if release.get(net) != pins and not net[0].isdigit())
    gone = sorted(net for net in release if net not in eco)
    with open(sys.argv[3], "w") as out:
        out.write(f"# nets of {sys.argv[2]} whose pins differ from {sys.argv[1]}\n")
        out.write("".join(f"{net}\n" for net in changed))
    new = sum(1 for net in changed if net not in release)
    print(f"changed_nets: {len(changed)} nets changed, {new} of them new; {len(gone)} nets of the release are gone"
          + (f", such as {gone[0]}" if gone else ""))
    if not changed:
        sys.exit(f"changed_nets: FAIL, no net differs between {sys.argv[1]} and {sys.argv[2]}")


if __name__ == "__main__":
    main()
