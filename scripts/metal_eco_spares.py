#!/usr/bin/env python3
"""Spares of a metal-only ECO."""

import argparse
import json
import sys
from collections import defaultdict

from def_components import read_def
from eco_cones import Netlist, is_constant

# Each way a cell can stand on spares of one module: the spare kinds in order, and the net of each of their
# inputs by the cell's own input names, 0 to keep the input on the tie, or "@" for the output of the spare
# before. A NAND or NOR can so take an AND or OR spare and an inverter where the module's own is taken.
INVERTED = [("inv", {"A": "@"})]
REALIZATIONS = {
    "inv": [[("inv", {"A": "a"})], [("nand", {"A": "a", "B": "a"})], [("nor", {"A": "a", "B": "a"})]],
    "buf": [[("buf", {"A": "a"})], [("xor", {"A": "a", "B": 0})], [("ao21", {"A1": "a", "A2": "a", "B": 0})]],
    "and": [[("ao21", {"A1": "a", "A2": "b", "B": 0})], [("oa21", {"A1": "a", "A2": "a", "B": "b"})],
            [("ao22", {"A1": "a", "A2": "b", "B1": 0, "B2": 0})]],
    "or": [[("ao21", {"A1": "a", "A2": "a", "B": "b"})], [("ao22", {"A1": "a", "A2": "a", "B1": "b", "B2": "b"})]],
    "nand": [[("nand", {"A": "A", "B": "B"})], [("ao21", {"A1": "A", "A2": "B", "B": 0})] + INVERTED,
             [("oa21", {"A1": "A", "A2": "A", "B": "B"})] + INVERTED,
             [("ao22", {"A1": "A", "A2": "B", "B1": 0, "B2": 0})] + INVERTED],
    "nor": [[("nor", {"A": "A", "B": "B"})], [("ao21", {"A1": "A", "A2": "A", "B": "B"})] + INVERTED,
            [("ao22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})] + INVERTED],
    "ao21": [[("ao21", {"A1": "A1", "A2": "A2", "B": "B"})]],
    "oa21": [[("oa21", {"A1": "A1", "A2": "A2", "B": "B"})]],
    "xor": [[("xor", {"A": "A", "B": "B"})]],
    "ao22": [[("ao22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})]],
}
# A realization of two spares counts this many um more than its distance, so that one spare is preferred
EXTRA_SPARE_UM = 10
WEIGHT = 4
# A net of the release under the slack floor draws the cell that reads it harder still, so that the new
# branch on its driver stays short and the long wire hangs on the spare's output instead
CRITICAL_WEIGHT = 12
INPUTS = {"inv": ["A"], "buf": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "ao21": ["A1", "A2", "B"],
          "oa21": ["A1", "A2", "B"], "xor": ["A", "B"], "ao22": ["A1", "A2", "B1", "B2"]}


def fail(message):
    sys.exit(f"metal_eco_spares: FAIL, {message}")


def note(message):
    print(f"metal_eco_spares: {message}", flush=True)


def kind_of_slot(slot):
    return "inv" if slot.startswith("inv") else slot


class Patch:
    """The mapped patch as cells of spare kinds over named nets."""

    def __init__(self, path, kinds):
        netlist = Netlist(path)
        self.path = path
        self.cells = {}
        self.alias = {}
        for left, right in netlist.assigns.items():
            self.alias[left] = right
        for name, (master, pins) in netlist.instances.items():
            if master not in kinds:
                fail(f"{path}: {name} is a {master}, which is no spare kind")
            kind = kinds[master]
            inputs = {pin: self.net(pins[pin]) for pin in INPUTS[kind]}
            self.cells[name] = {"kind": kind, "inputs": inputs, "output": self.net(pins["Y"])}
        self.outputs = {port: self.net(port) for port, direction in netlist.ports.items() if direction == "output"}
        self.ports = {port for port, direction in netlist.ports.items() if direction == "input"}

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def loads(self):
        loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in cell["inputs"].items():
                loads[net].append((name, pin))
        return loads

    # Fold inverters into the gate before or after them
    def fold(self):
        folded = 0
        changed = True
        while changed:
            changed = False
            loads = self.loads()
            driver = {cell["output"]: name for name, cell in self.cells.items()}
            kept = set(self.outputs.values())
            for name, cell in list(self.cells.items()):
                if name not in self.cells:
                    continue
                if cell["kind"] == "inv":
                    source = driver.get(cell["inputs"]["A"])
                    middle = cell["inputs"]["A"]
                    if source and self.cells[source]["kind"] in ("nand", "nor") and len(loads[middle]) == 1 \
                            and middle not in kept:
                        inner = self.cells.pop(source)
                        self.cells[name] = {"kind": "and" if inner["kind"] == "nand" else "or",
                                            "inputs": {"a": inner["inputs"]["A"], "b": inner["inputs"]["B"]},
                                            "output": cell["output"]}
                        folded += 1
                        changed = True
                        break
                if cell["kind"] in ("nand", "nor"):
                    sources = [driver.get(cell["inputs"][pin]) for pin in ("A", "B")]
                    middles = [cell["inputs"][pin] for pin in ("A", "B")]
                    if all(source and self.cells[source]["kind"] == "inv" for source in sources) \
                            and sources[0] != sources[1] \
                            and all(len(loads[middle]) == 1 and middle not in kept for middle in middles):
                        first, second = (self.cells.pop(source) for source in sources)
                        self.cells[name] = {"kind": "or" if cell["kind"] == "nand" else "and",
                                            "inputs": {"a": first["inputs"]["A"], "b": second["inputs"]["A"]},
                                            "output": cell["output"]}
                        folded += 2
                        changed = True
                        break
        for name, cell in self.cells.items():
            if cell["kind"] == "inv":
                cell["inputs"] = {"a": cell["inputs"]["A"]}
            elif cell["kind"] == "buf":
                cell["inputs"] = {"a": cell["inputs"]["A"]}
        return folded


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mapped", nargs="+", required=True, help="the patch mapped onto the spare kinds")
    parser.add_argument("--bindings", required=True, help="port bindings of the patch module")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the release")
    parser.add_argument("--release", required=True, help="final netlist of the release")
    parser.add_argument("--spare-cells", required=True, help="slots and masters of a module, as SPARE_CELLS")
    parser.add_argument("--reach", type=float, required=True,
                        help="modules within so many um of the cone's registers may serve")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True, help="connections to write")
    parser.add_argument("--names", required=True, help="names of the used spare registers to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--slack", help="worst setup slack at SS of the release's nets, a line each: net pin slack")
    parser.add_argument("--slack-floor", type=float, default=100.0)
    args = parser.parse_args()

    slots = {}
    for entry in args.spare_cells.split():
        slot, master = entry.split(":")
        slots[slot] = master
    kinds = {master: kind_of_slot(slot) for slot, master in slots.items() if slot != "reg"}
    register_master = slots.get("reg")
    bindings = json.load(open(args.bindings))

    note(f"reading {args.def_file}")
    units, components, pins = read_def(args.def_file)
    note(f"reading {args.release}")
    release = Netlist(args.release)

    # Spares of each module by kind
    spares = defaultdict(list)
    modules = {}
    for name, (master, x, y, orient, status) in components.items():
        if not name.startswith("spare_") or x is None:
            continue
        module, slot = name.rsplit("_", 1)
        if slot == "tie":
            modules[module] = (x / units, y / units)
            continue
        if slot not in slots or slots[slot] != master:
            fail(f"spare {name} is a {master}, which SPARE_CELLS does not give slot {slot}")
        spares[(module, kind_of_slot(slot) if slot != "reg" else "reg")].append((name, x / units, y / units))
    if not modules:
        fail(f"{args.def_file} has no spare modules")
    # Leave out the spares that an earlier ECO took off their tie
    for name, (master, cell_pins) in release.instances.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        module, slot = name.rsplit("_", 1)
        tie = f"{module}_low"
        inputs = ["D"] if slot == "reg" else [pin for pin in cell_pins if pin != "Y"]
        if any(cell_pins.get(pin) != tie for pin in inputs):
            key = (module, "reg" if slot == "reg" else kind_of_slot(slot))
            spares[key] = [item for item in spares[key] if item[0] != name]
            note(f"spare {name} is in use already")

    # Place of each object that the patch binds to
    def place_of(instance):
        if instance not in components or components[instance][1] is None:
            fail(f"instance {instance} has no place in {args.def_file}")
        return components[instance][1] / units, components[instance][2] / units

    drivers = {}
    for name, (master, cell_pins) in release.instances.items():
        for pin, net in cell_pins.items():
            drivers.setdefault(net, []).append(name)

    def anchor(binding):
        kind = binding["kind"]
        if kind in ("register", "old_d"):
            return [place_of(binding["instance"])]
        if kind == "port":
            if binding["port"] not in pins:
                fail(f"port {binding['port']} has no place in {args.def_file}")
            return [(pins[binding["port"]][0] / units, pins[binding["port"]][1] / units)]
        if kind == "net":
            items = [place_of(name) for name in drivers.get(binding["net"], []) if name in components]
            if not items:
                fail(f"net {binding['net']} of the patch is not in the release")
            return items
        return []

    fixed = {port: anchor(binding) for port, binding in bindings["inputs"].items()}

    # Weight of each input's fixed pins
    slack = {}
    if args.slack:
        for line in open(args.slack):
            words = line.split("#", 1)[0].split()
            if len(words) >= 3:
                slack[words[0]] = float(words[2])
        if not slack:
            fail(f"{args.slack} gives no slack")

    def input_net(binding):
        kind = binding["kind"]
        if kind in ("register", "old_d"):
            return release.instances[binding["instance"]][1].get(binding.get("pin", "D"))
        return binding.get("net") or binding.get("port")

    weights = {}
    for port, binding in bindings["inputs"].items():
        if binding["kind"] == "added":
            weights[port] = 1
            continue
        critical = slack.get(input_net(binding), float("inf")) < args.slack_floor
        weights[port] = CRITICAL_WEIGHT if critical else WEIGHT if binding["kind"] == "old_d" else 1
    critical_ports = sorted(port for port, weight in weights.items() if weight == CRITICAL_WEIGHT)
    if critical_ports:
        note(f"inputs under the {args.slack_floor:g} ps floor, drawn to their drivers: {' '.join(critical_ports)}")
    register_places = [place for port, binding in bindings["inputs"].items()
                       if binding["kind"] in ("register", "old_d") for place in fixed[port]]
    register_places += [place_of(output["instance"]) for output in bindings["outputs"].values() if output["instance"]]
    if not register_places:
        fail("the patch reads and writes no register of the release")
    centre = (sum(x for x, _ in register_places) / len(register_places),
              sum(y for _, y in register_places) / len(register_places))

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    reachable = sorted((distance(place, centre), module) for module, place in modules.items()
                       if distance(place, centre) <= args.reach)
    reachable = [module for _, module in reachable]
    note(f"{len(reachable)} of {len(modules)} modules within {args.reach:g} um of the cone's registers "
         f"at ({centre[0]:.1f}, {centre[1]:.1f})")

    targets = {port: place_of(output["instance"]) for port, output in bindings["outputs"].items() if output["instance"]}

    best = None
    for path in args.mapped:
        result = assign(path, kinds, bindings, fixed, weights, targets, spares, reachable, centre, distance)
        if result is None:
            continue
        result["spares"] = sum(len(items) for items, _ in result["cells"].values())
        note(f"{path}: {result['spares']} spares, {result['wire']:.1f} um of wire by estimate")
        if best is None or (result["wire"], result["spares"]) < (best["wire"], best["spares"]):
            best = result
    if best is None:
        fail(f"the spares within {args.reach:g} um of the cone's registers cannot hold the patch")

    write(best, bindings, args)


def assign(path, kinds, bindings, fixed, weights, targets, spares, reachable, centre, distance):
    patch = Patch(path, kinds)
    folded = patch.fold()
    for port in patch.ports:
        if port not in bindings["inputs"]:
            fail(f"{path}: input {port} has no binding")
    for port in patch.outputs:
        if port not in bindings["outputs"]:
            fail(f"{path}: output {port} has no binding")
    for net in [net for cell in patch.cells.values() for net in cell["inputs"].values()]:
        if is_constant(net) and not net.endswith("0"):
            fail(f"{path}: a cell takes {net}; the spares have a tie low only")

    free = {key: list(items) for key, items in spares.items() if key[0] in reachable}
    taken = {}

    # Give each added register the free spare register nearest the patch's pins
    registers = {}
    pins_all = [place for places in fixed.values() for place in places]
    for output in bindings["outputs"].values():
        if output["kind"] != "added":
            continue
        candidates = [item for module in reachable for item in free.get((module, "reg"), [])]
        if not candidates:
            note(f"{path}: no free spare register within reach for {output['register']}")
            return None
        middle = (sum(x for x, _ in pins_all) / len(pins_all), sum(y for _, y in pins_all) / len(pins_all)) \
            if pins_all else centre
        chosen = min(candidates, key=lambda item: distance((item[1], item[2]), middle))
        for module in reachable:
            if chosen in free.get((module, "reg"), []):
                free[(module, "reg")].remove(chosen)
        registers[output["register"]] = chosen

    # Places of the nets' fixed pins
    # A changed register's old next state and its data input lie on the release's own path into it, which
    # was repaired only to the setup margin, so they count WEIGHT times and draw their cell to the register.
    places = defaultdict(list)
    for port in patch.ports:
        binding = bindings["inputs"][port]
        if binding["kind"] == "added":
            chosen = registers[binding["register"]]
            places[port].append((chosen[1], chosen[2]))
        else:
            places[port] += fixed[port] * weights[port]
    for port, net in patch.outputs.items():
        output = bindings["outputs"][port]
        if output["kind"] == "added":
            chosen = registers[output["register"]]
            places[net].append((chosen[1], chosen[2]))
        else:
            places[net] += [targets[port]] * WEIGHT

    # Draw each cell to the pins that it connects
    members = defaultdict(list)
    for name, cell in patch.cells.items():
        for net in list(cell["inputs"].values()) + [cell["output"]]:
            if not is_constant(net):
                members[net].append(name)
    where = {name: centre for name in patch.cells}
    for _ in range(30):
        for name, cell in patch.cells.items():
            points = []
            for net in list(cell["inputs"].values()) + [cell["output"]]:
                if is_constant(net):
                    continue
                points += places.get(net, [])
                points += [where[other] for other in members[net] if other != name]
            if points:
                where[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Take spares, the most bound cells first
    order = sorted(patch.cells, key=lambda name: (len(REALIZATIONS[patch.cells[name]["kind"]]),
                                                  -sum(len(places.get(net, [])) for net in
                                                       patch.cells[name]["inputs"].values()), name))
    for name in order:
        options = []
        for steps in REALIZATIONS[patch.cells[name]["kind"]]:
            for module in reachable:
                items = []
                for kind, _ in steps:
                    left = [item for item in free.get((module, kind), []) if item not in items]
                    if not left:
                        break
                    items.append(left[0])
                if len(items) != len(steps):
                    continue
                cost = distance((items[-1][1], items[-1][2]), where[name]) + EXTRA_SPARE_UM * (len(steps) - 1)
                options.append((cost, items[0][0], items, steps, module))
        if not options:
            need = patch.cells[name]["kind"]
            note(f"{path}: no free spare within reach for {name}, a {need} cell")
            return None
        _, _, items, steps, module = min(options, key=lambda option: option[:2])
        for item, (kind, _) in zip(items, steps):
            free[(module, kind)].remove(item)
        taken[name] = (items, steps)
        where[name] = (items[-1][1], items[-1][2])

    # Estimate the wire of each net by its half perimeter
    def net_points(net):
        points = list(places.get(net, []))
        points += [where[name] for name in members[net]]
        return points

    wire = 0.0
    for net in members:
        points = net_points(net)
        if len(points) > 1:
            wire += (max(x for x, _ in points) - min(x for x, _ in points)) \
                + (max(y for _, y in points) - min(y for _, y in points))
    return {"patch": patch, "cells": taken, "registers": registers, "wire": wire, "folded": folded, "path": path}


def write(result, bindings, args):
    patch = result["patch"]
    prefix = args.prefix
    net_names = {}

    def reference(net):
        if is_constant(net):
            return ["tie"]
        if net in bindings["inputs"]:
            binding = bindings["inputs"][net]
            if binding["kind"] == "net":
                return ["net", binding["net"]]
            if binding["kind"] == "register":
                return ["register", binding["instance"], binding["pin"]]
            if binding["kind"] == "old_d":
                return ["old_d", binding["instance"], binding.get("pin", "D")]
            if binding["kind"] == "port":
                return ["port", binding["port"]]
            if binding["kind"] == "added":
                spare = result["registers"][binding["register"]][0]
                return ["register", spare, "QN"]
        return ["new", net_names.setdefault(net, f"{prefix}_net_{len(net_names)}")]

    def tcl(items):
        return " ".join("{" + str(item) + "}" for item in items)

    lines = [f"# Generated by scripts/metal_eco_spares.py from {result['path']}"]
    used = []
    for name, (items, steps) in sorted(result["cells"].items(), key=lambda entry: entry[1][0][0][0]):
        cell = patch.cells[name]
        before = None
        for number, (item, (kind, pin_map)) in enumerate(zip(items, steps)):
            spare = item[0]
            used.append((spare, kind, name, cell["kind"]))
            for pin, source in pin_map.items():
                if source == "@":
                    lines.append(tcl(["connect", spare, pin] + before))
                elif source != 0 and reference(cell["inputs"][source]) != ["tie"]:
                    lines.append(tcl(["connect", spare, pin] + reference(cell["inputs"][source])))
            if number == len(steps) - 1:
                lines.append(tcl(["connect", spare, "Y"] + reference(cell["output"])))
            else:
                before = ["new", net_names.setdefault((name, number), f"{prefix}_net_{len(net_names)}")]
                lines.append(tcl(["connect", spare, "Y"] + before))
    for register, item in result["registers"].items():
        spare = item[0]
        used.append((spare, "reg", register, "register"))
    for port, output in bindings["outputs"].items():
        net = patch.outputs[port]
        if output["kind"] == "added":
            spare = result["registers"][output["register"]][0]
            lines.append(tcl(["connect", spare, "D"] + reference(net)))
        else:
            lines.append(tcl(["move", output["instance"], output.get("pin", "D")] + reference(net)))
    with open(args.patch, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Name each used spare register after its register in the patched synthesis, for the proof
    with open(args.names, "w") as out:
        out.write("# spare register and the name of its register in the patched synthesis\n")
        for port, output in bindings["outputs"].items():
            if output["kind"] == "added":
                out.write(f"{result['registers'][output['register']][0]} {output['synthesized']}\n")

    # Report the spares by module and kind
    by_module = defaultdict(list)
    for spare, kind, name, role in used:
        by_module[spare.rsplit("_", 1)[0]].append(spare.rsplit("_", 1)[1])
    by_kind = defaultdict(int)
    for spare, kind, name, role in used:
        by_kind[kind] += 1
    report = [
        f"mapped patch: {result['path']}",
        f"spares used: {len(used)} in {len(by_module)} modules, "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())),
        f"inverters folded into their gates: {result['folded']}",
        f"wire by estimate (half perimeters of the patch's nets): {result['wire']:.1f} um",
        "by module:",
    ]
    report += [f"  {module}: {' '.join(sorted(slots))}" for module, slots in sorted(by_module.items())]
    report.append("cells:")
    report += [f"  {spare} holds {name} ({role} on a {kind} spare)" for spare, kind, name, role in used]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report[1:4]:
        note(line)
    note(f"connections {args.patch}, report {args.report}")


if __name__ == "__main__":
    main()
