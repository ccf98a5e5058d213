#!/usr/bin/env python3
"""Logic of a metal-only ECO over nets of the release."""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

from eco_cones import Graph, Netlist, SEQUENTIAL, is_constant, read_directions, register_base

SIGNATURE_BITS = 8192
NAME = re.compile(r"\b[A-Za-z_]\w*\b")


def fail(message):
    sys.exit(f"metal_eco_logic: FAIL, {message}")


def note(message):
    print(f"metal_eco_logic: {message}", flush=True)


# Output functions of the library cells
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        fail("no cell functions in the Liberty files")
    return functions


def python_form(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return NAME.sub(lambda match: f"v[{match.group(0)!r}]", text)


def verilog_form(function, wires):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return NAME.sub(lambda match: wires[match.group(0)], text)


class Logic:
    """Values of the nets of one netlist, bit-parallel over input patterns.

    An input is a register output, a port, a macro output or a net that the
    caller names. Its key is shared between netlists, so that values can be
    compared across them.
    """

    def __init__(self, graph, functions, key_of_port=None):
        self.graph = graph
        self.functions = functions
        self.key_of_port = key_of_port or (lambda port: ("port", port))
        self.code = {}
        self.supports = {}

    def input_key(self, net):
        if is_constant(net):
            return None
        driver = self.graph.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return self.key_of_port(pin)
        master = self.graph.netlist.instances[name][0]
        if SEQUENTIAL.match(master) or pin not in self.functions.get(master, {}):
            return ("reg", register_base(name), pin)
        return None

    def gate_inputs(self, net):
        name, pin = self.graph.driver[net]
        master, pins = self.graph.netlist.instances[name]
        function = self.functions[master][pin]
        used = sorted(set(NAME.findall(function)))
        for input_pin in used:
            if input_pin not in pins:
                fail(f"{name} ({master}) has no net on {input_pin}")
        return name, master, function, {pin_name: self.graph.resolve(pins[pin_name]) for pin_name in used}

    def support(self, net):
        stack = [self.graph.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if is_constant(current):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            key = self.input_key(current)
            if key is not None:
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            inputs = self.gate_inputs(current)[3].values()
            pending = [item for item in inputs if item not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*[self.supports[item] for item in inputs])
            stack.pop()
        return self.supports[self.graph.resolve(net)]

    def values(self, nets, width, value_of_key, memo):
        mask = (1 << width) - 1
        stack = [self.graph.resolve(net) for net in nets]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if is_constant(current):
                memo[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            key = self.input_key(current)
            if key is not None:
                memo[current] = value_of_key(key)
                stack.pop()
                continue
            name, master, function, inputs = self.gate_inputs(current)
            pending = [item for item in inputs.values() if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            pin = self.graph.driver[current][1]
            if (master, pin) not in self.code:
                self.code[(master, pin)] = compile(python_form(function), master, "eval")
            local = {pin_name: memo[item] for pin_name, item in inputs.items()}
            memo[current] = eval(self.code[(master, pin)], {}, {"v": local}) & mask
            stack.pop()
        return [memo[self.graph.resolve(net)] for net in nets]


# Every value of a set of inputs, one bit a combination
def truth_patterns(keys):
    width = 1 << len(keys)
    patterns = {}
    for index, key in enumerate(sorted(keys)):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = 2 * block
        while length < width:
            pattern |= pattern << length
            length *= 2
        patterns[key] = pattern & ((1 << width) - 1)
    return width, patterns


def read_register_list(path):
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


# Ports of the hand patch and what they bind to
def expand(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def read_bindings(path):
    bindings = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in ("qn", "d", "port", "to_d", "pin", "to_pin"):
            fail(f"{path}:{number}: expected 'port kind object' with kind qn, d, port, to_d, pin or to_pin")
        ports, objects = expand(words[0]), expand(words[2])
        if len(ports) != len(objects):
            fail(f"{path}:{number}: {words[0]} and {words[2]} differ in width")
        bindings += [(port, words[1], item) for port, item in zip(ports, objects)]
    return bindings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="registers whose cones come from the patched netlist")
    parser.add_argument("--hand-netlist", help="synthesized hand patch")
    parser.add_argument("--hand-bindings", help="ports of the hand patch and what they bind to")
    parser.add_argument("--release", required=True, help="final netlist of the release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--avoid", nargs="*", default=[],
                        help="name prefixes of the release's gates whose nets the patch may not read")
    parser.add_argument("--support-limit", type=int, default=20,
                        help="most inputs over which two nets are compared")
    parser.add_argument("--slack", help="worst setup slack at SS of the release's nets, a line each: net pin slack")
    parser.add_argument("--slack-floor", type=float, default=100.0,
                        help="ps of setup slack that a net of the release must have for the patch to read it")
    parser.add_argument("--module", required=True, help="patch module to write")
    parser.add_argument("--bindings", required=True, help="port bindings of the patch module to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if bool(args.hand_netlist) != bool(args.hand_bindings):
        fail("a hand patch needs both its netlist and its bindings")

    directions = read_directions(args.lef)
    note(f"reading {len(args.liberty)} Liberty files")
    functions = read_functions(args.liberty)
    note(f"reading {args.netlist}")
    new = Graph(Netlist(args.netlist), directions)
    note(f"reading {args.release}")
    release = Graph(Netlist(args.release), directions)

    def release_registers(base):
        return [name for name, (master, _) in release.netlist.instances.items()
                if SEQUENTIAL.match(master) and not master.startswith("ICG") and register_base(name) == base]

    # Registers of the change
    # A register of the release is changed, one that only the patched netlist has is added.
    targets = []
    added = {}
    for entry in read_register_list(args.registers):
        words = entry.split()
        base = words[0]

        # A pin other than D names a cell of both netlists, such as a clock gate's enable
        if len(words) == 2:
            pin = words[1]
            for graph, label in ((new, "patched"), (release, "release")):
                if base not in graph.netlist.instances or pin not in graph.netlist.instances[base][1]:
                    fail(f"{entry}: the {label} netlist has no pin {pin} on an instance {base}")
            targets.append({"register": base, "instance": base, "kind": "changed", "graph": "new",
                            "net": new.netlist.instances[base][1][pin], "synthesized": base, "pin": pin})
            continue
        if len(words) != 1:
            fail(f"{args.registers}: expected a register, or an instance and its pin, in '{entry}'")
        found = new.registers(base)
        if len(found) != 1:
            fail(f"register {base} matches {len(found)} flops of the patched netlist")
        old = release_registers(base)
        if len(old) > 1:
            fail(f"register {base} matches {len(old)} flops of the release")
        master = new.netlist.instances[found[0]][0]
        if old:
            targets.append({"register": base, "instance": old[0], "kind": "changed", "graph": "new",
                            "net": new.netlist.instances[found[0]][1]["D"], "synthesized": found[0]})
        else:
            added[base] = master
            targets.append({"register": base, "instance": None, "kind": "added", "graph": "new",
                            "net": new.netlist.instances[found[0]][1]["D"], "synthesized": found[0]})
    # Hand patch
    hand = None
    hand_keys = {}
    synthesized = {}
    if args.hand_netlist:
        hand = Graph(Netlist(args.hand_netlist), directions)
        bindings = read_bindings(args.hand_bindings)

        # A register that only the patched netlist has may take its logic from the hand patch
        for port, kind, item in bindings:
            if kind != "to_d" or item in added or release_registers(item):
                continue
            found = new.registers(item)
            if len(found) != 1:
                fail(f"hand patch output {port}: register {item} matches {len(found)} flops of the patched netlist")
            added[item] = new.netlist.instances[found[0]][0]
            synthesized[item] = found[0]
        for port, kind, item in bindings:
            if kind in ("pin", "to_pin"):
                instance, _, pin = item.rpartition("/")
                cell = release.netlist.instances.get(instance)
                if not instance or cell is None or pin not in cell[1]:
                    fail(f"hand patch port {port}: the release has no pin {item}")
            if kind == "to_pin":
                if port not in hand.netlist.ports or hand.netlist.ports[port] != "output":
                    fail(f"hand patch has no output {port}")
                if any(target["instance"] == instance and target.get("pin") == pin for target in targets):
                    fail(f"pin {item} takes its logic twice")
                targets.append({"register": instance, "instance": instance, "kind": "changed", "graph": "hand",
                                "net": port, "pin": pin})
                continue
            if kind == "to_d":
                if port not in hand.netlist.ports or hand.netlist.ports[port] != "output":
                    fail(f"hand patch has no output {port}")
                old = release_registers(item)
                if len(old) != 1 and item not in added:
                    fail(f"hand patch output {port}: register {item} matches {len(old)} flops of the release")
                if any(target["register"] == item for target in targets):
                    fail(f"register {item} takes its logic from both the patched netlist and the hand patch")
                targets.append({"register": item, "instance": old[0] if old else None,
                                "kind": "changed" if old else "added", "graph": "hand", "net": port,
                                "synthesized": synthesized.get(item)})
                continue
            if port not in hand.netlist.ports or hand.netlist.ports[port] != "input":
                fail(f"hand patch has no input {port}")
            if kind == "qn":
                if item not in added and len(release_registers(item)) != 1:
                    fail(f"hand patch input {port}: no register {item}")
                hand_keys[port] = ("reg", item, "QN")
            elif kind == "pin":
                hand_keys[port] = ("old_d", instance, pin)
            elif kind == "port":
                if item not in release.netlist.ports:
                    fail(f"hand patch input {port}: no port {item}")
                hand_keys[port] = ("port", item)
            else:
                old = release_registers(item)
                if len(old) != 1:
                    fail(f"hand patch input {port}: register {item} matches {len(old)} flops of the release")
                hand_keys[port] = ("old_d", old[0])
        for port, direction in hand.netlist.ports.items():
            if direction == "input" and port not in hand_keys:
                fail(f"hand patch input {port} is not bound")

    if not targets:
        fail(f"neither {args.registers} nor a hand patch names a register")

    def hand_key(port):
        return hand_keys[port]

    logic = {"new": Logic(new, functions), "release": Logic(release, functions)}
    if hand:
        logic["hand"] = Logic(hand, functions, hand_key)

    # Random values of every input, the same in each netlist
    rng = random.Random(1)
    random_values = {}

    def random_of(key):
        if key not in random_values:
            random_values[key] = rng.getrandbits(SIGNATURE_BITS)
        return random_values[key]

    mask = (1 << SIGNATURE_BITS) - 1
    memos = {name: {} for name in logic}

    def signature(graph_name, net):
        return logic[graph_name].values([net], SIGNATURE_BITS, random_of, memos[graph_name])[0]

    # Index the release's nets that the patch may read
    # Spare cells are left out, as are the gates that --avoid names.
    avoided = tuple(["spare_"] + args.avoid)
    index = defaultdict(list)
    for net, (driver, pin) in release.driver.items():
        if driver == "port" or driver.startswith(avoided):
            continue
        if logic["release"].input_key(net) is not None:
            continue
        index[signature("release", net)].append(net)
    note(f"release nets that the patch may read: {sum(len(nets) for nets in index.values())}")

    # Setup slack of the release's nets
    # A net that the patch reads gains a load and a branch of wire, which slows every path through its
    # driver. Of the nets with the function that the patch needs, the one with the most slack is read, and
    # an inner net under the floor is not read at all.
    slack = {}
    if args.slack:
        for number, line in enumerate(open(args.slack), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3:
                fail(f"{args.slack}:{number}: expected 'net pin slack'")
            try:
                slack[words[0]] = float(words[2])
            except ValueError:
                fail(f"{args.slack}:{number}: slack '{words[2]}' is not a number")
        if not slack:
            fail(f"{args.slack} gives no slack")
        note(f"slack of {len(slack)} release nets from {args.slack}, floor {args.slack_floor:g} ps")

    def slack_of(net):
        return slack.get(net, float("inf")) if slack else 0.0

    # Prove two nets equal or complementary over every value of their inputs
    proofs = {"proved": 0, "too wide": 0, "different": 0}

    def prove(graph_name, net, candidate):
        keys = logic[graph_name].support(net) | logic["release"].support(candidate)
        if any(key[0] == "old_d" for key in keys) or len(keys) > args.support_limit:
            proofs["too wide"] += 1
            return None
        width, patterns = truth_patterns(keys)
        value = logic[graph_name].values([net], width, patterns.__getitem__, {})[0]
        other = logic["release"].values([candidate], width, patterns.__getitem__, {})[0]
        if value == other:
            proofs["proved"] += 1
            return "equal"
        if value == other ^ ((1 << width) - 1):
            proofs["proved"] += 1
            return "inverse"
        proofs["different"] += 1
        return None

    def release_net(graph_name, net, floor=None):
        value = signature(graph_name, net)
        found = []
        for key in (value, value ^ mask):
            for candidate in index.get(key, [])[:16]:
                if slack and floor is not None and slack_of(candidate) < floor:
                    continue
                relation = prove(graph_name, net, candidate)
                if relation:
                    found.append((slack_of(candidate), relation == "equal", candidate, relation))
                    if not slack:
                        break
            if found and not slack:
                break
        if not found:
            return None
        best = max(found)
        return best[2], best[3]

    # A register output or port under the floor is read from a copy of it with more slack, where one exists
    def leaf_copy(graph_name, net, key):
        if not slack or key[0] not in ("reg", "port"):
            return None
        own = None
        if key[0] == "reg":
            old = release_registers(key[1])
            if len(old) == 1:
                own = release.netlist.instances[old[0]][1].get(key[2])
        else:
            own = key[1]
        if own is not None and slack_of(own) >= args.slack_floor:
            return None
        found = release_net(graph_name, net, max(args.slack_floor, slack_of(own) if own else 0.0))
        if found:
            copies["taken"] += 1
        return found

    # Walk each cone down to inputs and proved nets of the release
    gates = {}
    leaves = {}
    copies = {"taken": 0}

    def leaf_of_key(key):
        kind = key[0]
        if kind == "port":
            return {"kind": "port", "port": key[1]}
        if kind == "old_d":
            leaf = {"kind": "old_d", "instance": key[1]}
            if len(key) > 2:
                leaf["pin"] = key[2]
            return leaf
        if kind == "reg":
            base, pin = key[1], key[2]
            if base in added:
                if pin != "QN":
                    fail(f"added register {base} is read on {pin}; the spare register has QN only")
                return {"kind": "added", "register": base, "pin": "QN"}
            old = release_registers(base)
            if len(old) == 1:
                return {"kind": "register", "instance": old[0], "pin": pin}
            instance = base if base in release.netlist.instances else None
            if instance is None:
                fail(f"cone input {base}/{pin} is not in the release")
            return {"kind": "register", "instance": instance, "pin": pin}
        fail(f"cone input {key} has no driver")

    def walk(graph_name, root, top):
        stack = [(graph_name, logic[graph_name].graph.resolve(root), top)]
        while stack:
            name, net, is_top = stack.pop()
            if (name, net) in gates or (name, net) in leaves:
                continue
            if is_constant(net):
                leaves[(name, net)] = {"kind": "constant", "value": int(net[-1])}
                continue
            key = logic[name].input_key(net)
            if key is not None:
                found = leaf_copy(name, net, key)
                if found:
                    leaves[(name, net)] = {"kind": "net", "net": found[0], "inverse": found[1] == "inverse"}
                else:
                    leaves[(name, net)] = leaf_of_key(key)
                continue
            if not is_top:
                found = release_net(name, net, args.slack_floor if slack else None)
                if found:
                    leaves[(name, net)] = {"kind": "net", "net": found[0], "inverse": found[1] == "inverse"}
                    continue
            gate = logic[name].gate_inputs(net)
            gates[(name, net)] = gate
            for item in gate[3].values():
                stack.append((name, item, False))

    for target in targets:
        walk(target["graph"], target["net"], True)

    counts = defaultdict(int)
    for leaf in leaves.values():
        counts[leaf["kind"] + (" inverse" if leaf.get("inverse") else "")] += 1
    note(f"patch: {len(gates)} cells of the patched netlists, {len(leaves)} inputs "
         f"({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))})")
    note(f"proofs: {proofs['proved']} nets proved, {proofs['different']} candidates differed, "
         f"{proofs['too wide']} too wide to prove")
    if slack:
        note(f"register outputs and ports read from a copy with more slack: {copies['taken']}")

    # Write the patch module
    # Inputs that bind to one object share a port.
    wires = {}
    ports = {}
    port_of = {}
    lines = []
    for key in sorted(leaves, key=str):
        leaf = leaves[key]
        if leaf["kind"] == "constant":
            wires[key] = f"1'b{leaf['value']}"
            continue
        binding = {name: value for name, value in leaf.items() if name != "inverse"}
        identity = json.dumps(binding, sort_keys=True)
        if identity not in port_of:
            port_of[identity] = f"in_{len(ports)}"
            ports[port_of[identity]] = binding
        port = port_of[identity]
        wires[key] = f"(~{port})" if leaf.get("inverse") else port
    for key in gates:
        wires[key] = f"cell_{len(wires)}"
    outputs = {}
    body = []
    for key, (name, master, function, inputs) in gates.items():
        local = {pin: wires[(key[0], item)] for pin, item in inputs.items()}
        body.append(f"    assign {wires[key]} = {verilog_form(function, local)};  // {name} {master}")
    for number, target in enumerate(targets):
        port = f"out_{number}"
        outputs[port] = {"register": target["register"], "instance": target["instance"], "kind": target["kind"],
                         "master": added.get(target["register"]), "synthesized": target.get("synthesized"),
                         "pin": target.get("pin", "D")}
        body.append(f"    assign {port} = {wires[(target['graph'], logic[target['graph']].graph.resolve(target['net']))]};")
    lines.append("// Generated by scripts/metal_eco_logic.py")
    lines.append("module patch (")
    declarations = [f"    input  logic {port}" for port in ports] + [f"    output logic {port}" for port in outputs]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines += [f"    logic {wires[key]};" for key in gates]
    lines += body
    lines.append("endmodule")
    with open(args.module, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.bindings, "w") as out:
        json.dump({"inputs": ports, "outputs": outputs}, out, indent=1)

    # Report
    sources = [f"{target['register']}{'/' + target['pin'] if 'pin' in target else ''} "
               f"({target['kind']}, from the {target['graph']} netlist)" for target in targets]
    report = [
        "registers: " + ", ".join(sources),
        f"cells above the release's nets: {len(gates)}",
        f"inputs: {len(ports)} ports for {len(leaves)} ends of the cones "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))})",
        f"nets proved equal or inverse: {proofs['proved']}, candidates that differed: {proofs['different']}, "
        f"too wide to prove: {proofs['too wide']}",
        "cells:",
    ]
    report += [f"  {name} {master}" for (name, master, _, _) in gates.values()]
    report.append("inputs:")
    for port, binding in ports.items():
        net = binding.get("net")
        if binding["kind"] == "register":
            net = release.netlist.instances[binding["instance"]][1].get(binding["pin"])
        elif binding["kind"] == "old_d":
            net = release.netlist.instances[binding["instance"]][1].get(binding.get("pin", "D"))
        elif binding["kind"] == "port":
            net = binding["port"]
        setup = f" slack={slack_of(net):.1f}" if slack and net in slack else ""
        report.append(f"  {port} " + " ".join(f"{key}={value}" for key, value in binding.items()) + setup)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    note(f"module {args.module}, bindings {args.bindings}, report {args.report}")


if __name__ == "__main__":
    main()
