#!/usr/bin/env python3
"""Release's synthesized netlist with a metal-only ECO's patch."""

import argparse
import json
import re
import sys

from eco_cones import Netlist, SEQUENTIAL, is_constant, register_base


FLOW_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV|TIE|FILLER|TAPCELL|DECAP)")
# Cones that the router's setup repair rebuilt from the synthesized gates, under names of its own
REBUILT_CELLS = re.compile(r"^remap\d+$")


def fail(message):
    sys.exit(f"eco_golden: FAIL, {message}")


def note(message):
    print(f"eco_golden: {message}", flush=True)


def escaped(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else f"\\{name} "


def reference(name):
    return name if is_constant(name) else escaped(name)


# Text span of one instance statement, from its master to its semicolon
def instance_span(text, master, name):
    pattern = re.compile(rf"(^|\n)\s*{re.escape(master)}\s+{re.escape(escaped(name).strip())}\s*\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"instance {name} ({master}) found {len(found)} times in the netlist's text")
    start = found[0].end()
    index = start
    while index < len(text):
        if text[index] == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if text[index] == ";":
            return found[0].start(), index + 1
        index += 1
    fail(f"instance {name} has no end")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--final", required=True, help="final netlist of the release, which must descend from it")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--mapped", required=True, help="the patch over the release's synthesized nets, mapped")
    parser.add_argument("--bindings", required=True, help="port bindings of that patch")
    parser.add_argument("--names", required=True, help="used spare register of each added register")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)

    # The layout must descend from this synthesis
    # Every register and gate of the final netlist keeps its synthesized name, but for the buffers,
    # inverters, hold cells, ties, fill and taps that the flow adds and the spares.
    # Rebuilt cones keep no synthesized name; sign-off's equiv proves them against this synthesis, as it
    # did for the release itself.
    final = Netlist(args.final)
    rebuilt = sorted(name for name in final.instances if REBUILT_CELLS.match(name) and name not in release.instances)
    missing = sorted(name for name, (master, _) in final.instances.items()
                     if not name.startswith("spare_") and not FLOW_CELLS.match(master) and name not in release.instances
                     and not REBUILT_CELLS.match(name))
    if missing:
        fail(f"{len(missing)} instances of {args.final} are not in {args.release}, such as {' '.join(missing[:5])}; "
             f"the layout was not built from this synthesis")
    note(f"{args.final} descends from {args.release}: its other instances all keep their names, "
         f"and {len(rebuilt)} are gates of cones that the setup repair rebuilt")
    patch = Netlist(args.mapped)
    bindings = json.load(open(args.bindings))
    text = open(args.release).read()
    if text.count("endmodule") != 1:
        fail(f"{args.release} holds {text.count('endmodule')} modules; a flat netlist was expected")

    # Spare register that stands for each added register in the layout
    spare_of = {}
    for line in open(args.names):
        line = line.split("#", 1)[0].split()
        if line:
            spare_of[register_base(line[1])] = line[0]

    existing = set(release.ports)
    for master, pins in release.instances.values():
        existing.update(net for net in pins.values() if net)
    new_nets = []

    def new_net(label):
        name = f"{args.prefix}_{label}"
        if name in existing or name in release.instances:
            fail(f"net {name} exists already")
        existing.add(name)
        new_nets.append(name)
        return name

    # Added registers, named after their spare registers so that the layout's proof relates them by name
    added = {}
    for port, output in bindings["outputs"].items():
        if output["kind"] != "added":
            continue
        register = output["register"]
        if register not in spare_of:
            fail(f"no spare register is named for {register} in {args.names}")
        if spare_of[register] in release.instances:
            fail(f"{spare_of[register]} is an instance of the release's synthesis")
        master, pins = patched.instances[output["synthesized"]]
        added[register] = {"name": spare_of[register], "master": master, "pins": dict(pins), "output": port}

    def added_output(register):
        if "qn" not in added[register]:
            added[register]["qn"] = new_net(f"{register.replace('.', '_')}_qn")
        return added[register]["qn"]

    # Nets of the release that the patch's inputs bind to
    def bound_net(binding):
        kind = binding["kind"]
        if kind == "port":
            if binding["port"] not in release.ports:
                fail(f"no port {binding['port']}")
            return binding["port"]
        if kind in ("register", "old_d"):
            instance = release.instances.get(binding["instance"])
            pin = binding.get("pin", "D")
            if instance is None or not instance[1].get(pin):
                fail(f"no net on {binding['instance']}/{pin}")
            return instance[1][pin]
        if kind == "net":
            if binding["net"] not in existing:
                fail(f"no net {binding['net']}")
            return binding["net"]
        if kind == "added":
            return added_output(binding["register"])
        fail(f"binding {binding} of an unknown kind")

    nets = {}
    for port, binding in bindings["inputs"].items():
        nets[port] = bound_net(binding)
    for port in bindings["outputs"]:
        nets[port] = new_net(f"out_{port}")

    def patch_net(name):
        seen = set()
        while name in patch.assigns and name not in seen:
            seen.add(name)
            name = patch.assigns[name]
        if is_constant(name):
            return name
        if name not in nets:
            nets[name] = new_net(f"net_{len(nets)}")
        return nets[name]

    # Ports of the mapped patch that are only assigned
    for left in patch.assigns:
        if left in bindings["outputs"]:
            source = patch_net(patch.assigns[left])
            nets[left] = source

    # Move each changed pin onto the patch's output
    moved = []
    for port, output in bindings["outputs"].items():
        if output["kind"] != "changed":
            continue
        instance, pin = output["instance"], output.get("pin", "D")
        if instance not in release.instances:
            fail(f"no instance {instance} in the release's synthesis")
        master, pins = release.instances[instance]
        if pin not in pins:
            fail(f"{instance} has no pin {pin}")
        start, end = instance_span(text, master, instance)
        statement = text[start:end]
        pin_pattern = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        if len(pin_pattern.findall(statement)) != 1:
            fail(f"pin {pin} of {instance} is not written once")
        statement = pin_pattern.sub(lambda _: f".{pin}({reference(nets[port])})", statement)
        text = text[:start] + statement + text[end:]
        moved.append(f"{instance}/{pin}: {pins[pin]} -> {nets[port]}")

    # Cells of the patch and the added registers
    lines = []
    cells = []
    for name, (master, pins) in sorted(patch.instances.items()):
        connections = ", ".join(f".{pin}({reference(patch_net(net))})" for pin, net in pins.items())
        cell = f"{args.prefix}_{name}"
        if cell in release.instances:
            fail(f"instance {cell} exists already")
        lines.append(f"  {master} {escaped(cell).rstrip()} ({connections});")
        cells.append(f"{cell} {master}")
    for register, item in sorted(added.items()):
        connections = []
        for pin, net in item["pins"].items():
            if pin == "D":
                net = patch_net(item["output"])
            elif pin == "QN":
                net = added_output(register)
            elif pin == "Q":
                fail(f"added register {register} has a Q output, which its spare lacks")
            elif net not in existing:
                fail(f"added register {register} takes {net} on {pin}, which the release's synthesis lacks")
            connections.append(f".{pin}({reference(net)})")
        if not SEQUENTIAL.match(item["master"]):
            fail(f"added register {register} is a {item['master']}")
        lines.append(f"  {item['master']} {escaped(item['name']).rstrip()} ({', '.join(connections)});")
        cells.append(f"{item['name']} {item['master']} ({register})")

    # Declare the new nets ahead of every use, after the module's port list
    declarations = [f"  wire {escaped(net).rstrip()};" for net in new_nets]
    end = text.rindex("endmodule")
    text = text[:end] + f"  // Metal-only ECO {args.prefix}, written by scripts/eco_golden.py\n" \
        + "\n".join(lines) + "\n" + text[end:]
    header = re.search(r"\bmodule\s+\S+\s*\(", text)
    if not header:
        fail(f"{args.release} has no module header")
    ports_end = text.index(");", header.end()) + 2
    text = text[:ports_end] + "\n" + "\n".join(declarations) + text[ports_end:]
    title = f"// Generated by scripts/eco_golden.py: {args.release} with the patch {args.mapped}\n"
    with open(args.out, "w") as out:
        out.write(title + text)

    report = [f"netlist {args.out}", f"cells added {len(cells)}, nets added {len(new_nets)}, pins moved {len(moved)}",
              "cells:"] + [f"  {cell}" for cell in cells] + ["pins moved:"] + [f"  {item}" for item in moved]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report[:2]:
        note(line)


if __name__ == "__main__":
    main()
