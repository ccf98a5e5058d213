#!/usr/bin/env python3
"""Functional ECO patch from the fan-in cones of changed registers.

Reads the synthesized netlist of the patched RTL and the released final
netlist, and writes the cells of the changed registers' fan-in cones with
their connections, for the layout's ECO script. The cones stop at registers,
clock gates, macros and ports, which keep their names in the released
database. Also estimates the cells added and removed and the nets routed
again, and reports the released gates that the change leaves without a load.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFERS = re.compile(r"^(BUF|HB\dx)")


def fail(message):
    sys.exit(f"eco_cones: FAIL, {message}")


# Pin directions from the LEF files
def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# Flat structural Verilog of one module
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = self.split_statements(text)
        for statement in statements:
            self.read_statement(statement)

    @staticmethod
    def split_statements(text):
        # Escaped names may hold ';', so split outside them only
        statements, current, index = [], [], 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return statements

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in match.group(5).split(","):
                name = net_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns[net_name(left)] = net_name(right)
        elif keyword in ("module", "wire", "endmodule", "reg", "supply0", "supply1"):
            return
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                if statement.startswith("endmodule"):
                    return
                fail(f"{self.path}: cannot read '{statement[:80]}'")
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in self.split_pins(body):
                if net.startswith("{"):
                    bits = [net_name(part) for part in self.split_concat(net[1:-1])]
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
                else:
                    pins[pin] = net_name(net)
            self.instances[name] = (master, pins)

    @staticmethod
    def split_pins(body):
        pins, index = [], 0
        while True:
            start = body.find(".", index)
            if start < 0:
                return pins
            paren = body.find("(", start)
            pin = body[start + 1:paren].strip()
            depth, end, scan = 0, paren, paren
            while scan < len(body):
                char = body[scan]
                if char == "\\":
                    while scan < len(body) and not body[scan].isspace():
                        scan += 1
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                    if depth == 0:
                        end = scan
                        break
                scan += 1
            pins.append((pin, body[paren + 1:end].strip()))
            index = end + 1

    @staticmethod
    def split_concat(text):
        parts, current, index = [], "", 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end] + " "
                index = end
                continue
            if char == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += char
            index += 1
        if current.strip():
            parts.append(current.strip())
        return parts


def register_base(name):
    return name.split("$", 1)[0]


def is_constant(net):
    return bool(re.match(r"^\d*'[bh][01]+$", net))


class Graph:
    """Drivers and loads of every net of a netlist."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                fail(f"{netlist.path}: no LEF for {master}")
            for pin, net in pins.items():
                base_pin = pin.split("[", 1)[0]
                direction = directions[master].get(pin, directions[master].get(base_pin))
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for left, right in netlist.assigns.items():
            self.loads[right].append(("assign", left))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.assigns and net not in seen:
            seen.add(net)
            net = self.netlist.assigns[net]
        return net

    def is_boundary(self, instance):
        master = self.netlist.instances[instance][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(("_R", "_L", "_SL"))

    def registers(self, base):
        return sorted(name for name, (master, _) in self.netlist.instances.items()
                      if SEQUENTIAL.match(master) and not master.startswith("ICG") and register_base(name) == base)


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


class Signatures:
    """Structural identity of nets, shared by several netlists.

    A net's signature is its driver's function class (the master without
    drive strength and threshold) over the signatures of its inputs, down to
    registers and ports by name. Buffers and inverter pairs are transparent,
    so that repair and sizing do not hide an equal net.
    """

    def __init__(self):
        self.ids = {}
        self.inverse = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def of(self, graph, net, memo):
        stack = [graph.resolve(net)]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key, pending = self.key(graph, current, memo)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = key
            stack.pop()
        return memo[graph.resolve(net)]

    def key(self, graph, net, memo):
        if is_constant(net):
            return self.intern(("const", net)), []
        driver = graph.driver.get(net)
        if driver is None:
            return self.intern(("undriven", net)), []
        name, pin = driver
        if name == "port":
            return self.intern(("port", pin)), []
        master, pins = graph.netlist.instances[name]
        if graph.is_boundary(name):
            return self.intern(("register", register_base(name), pin)), []
        inputs = sorted((input_pin, graph.resolve(input_net)) for input_pin, input_net in pins.items()
                        if (name, input_pin) in graph.loads.get(input_net, []))
        pending = [input_net for _, input_net in inputs if input_net not in memo]
        if pending:
            return None, pending
        kind = re.sub(r"(x\d+|xp\d+|xp\d+f|x\d+f)?_ASAP7_75t_(R|L|SL)$", "", master)
        kind = re.sub(r"x[p\d]+f?$", "", kind)
        values = [memo[input_net] for _, input_net in inputs]
        if BUFFERS.match(master):
            return values[0], []
        if kind in ("INV", "CKINVDC"):
            if values[0] in self.inverse:
                return self.inverse[values[0]], []
            key = self.intern(("INV", values[0]))
            self.inverse[key] = values[0]
            return key, []
        if SYMMETRIC.match(kind):
            values = sorted(values)
        return self.intern((kind, pin, tuple(values))), []


def collect_cone(graph, start_nets, reuse=None):
    """Gates in the fan-in of the nets, and the nets where the cone ends.

    reuse, if given, maps a net to an equal net of the release, where the
    cone ends too.
    """
    cells, edges, stack = set(), set(), list(start_nets)
    while stack:
        net = graph.resolve(stack.pop())
        if is_constant(net):
            edges.add(net)
            continue
        if reuse is not None and reuse(net):
            edges.add(net)
            continue
        driver = graph.driver.get(net)
        if driver is None:
            fail(f"{graph.netlist.path}: net {net} has no driver")
        name, pin = driver
        if name == "port" or graph.is_boundary(name):
            edges.add(net)
            continue
        if name in cells:
            continue
        cells.add(name)
        master, pins = graph.netlist.instances[name]
        for input_pin, input_net in pins.items():
            if (name, input_pin) in graph.loads.get(input_net, []):
                stack.append(input_net)
    return cells, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="final netlist of the release")
    parser.add_argument("--synthesized", required=True, help="synthesized netlist of the release")
    parser.add_argument("--registers", required=True, help="file of changed register names")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--reuse", nargs="*", default=[],
                        help="name prefixes of the release's gates whose nets a cone may reuse")
    parser.add_argument("--patch", required=True, help="patch for the layout's ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print(f"eco_cones: reading {args.netlist}")
    new = Graph(Netlist(args.netlist), directions)
    print(f"eco_cones: reading {args.release}")
    old = Graph(Netlist(args.release), directions)
    print(f"eco_cones: reading {args.synthesized}")
    synthesized = Graph(Netlist(args.synthesized), directions)
    bases = [line.split("#", 1)[0].strip() for line in open(args.registers)]
    bases = [base for base in bases if base]
    if not bases:
        fail(f"{args.registers} names no register")

    # Registers of the change in both netlists
    changed, added_registers = [], []
    for base in bases:
        new_names = new.registers(base)
        if len(new_names) != 1:
            fail(f"register {base} matches {len(new_names)} flops of the patched netlist")
        old_names = old.registers(base)
        if len(old_names) > 1:
            fail(f"register {base} matches {len(old_names)} flops of the release")
        if old_names:
            changed.append((base, new_names[0], old_names[0]))
        else:
            added_registers.append((base, new_names[0]))

    # Nets of the release that the database still has, by signature
    signatures = Signatures()
    old_memo, new_memo = {}, {}
    kept_nets = set(old.driver)
    equal = {}
    for net in synthesized.driver:
        if net not in kept_nets:
            continue
        driver = synthesized.driver[net]
        if driver[0] == "port" or synthesized.is_boundary(driver[0]):
            continue
        if not any(driver[0].startswith(prefix) for prefix in args.reuse):
            continue
        key = signatures.of(synthesized, net, old_memo)
        equal.setdefault(key, net)

    def reuse(net):
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or new.is_boundary(driver[0]):
            return False
        key = signatures.of(new, net, new_memo)
        if key in equal:
            reused[net] = equal[key]
            return True
        return False

    reused = {}

    # Cones of the patched netlist
    start = [new.netlist.instances[name][1]["D"] for _, name, _ in changed]
    start += [new.netlist.instances[name][1]["D"] for _, name in added_registers]
    cells, edges = collect_cone(new, start, reuse)

    # Name the cone's nets and cells
    net_names = {}

    def reference(net):
        net = new.resolve(net)
        if is_constant(net):
            fail(f"constant {net} in a cone; tie cells are not handled")
        if net in reused:
            return ["net", reused[net]]
        driver = new.driver[net]
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[0] in cells:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return ["new", net_names[net]]
        instance, pin = driver
        base = register_base(instance)
        for added_base, added_name in added_registers:
            if base == added_base:
                return ["instance", added_name, pin]
        old_match = [name for name in old.netlist.instances if register_base(name) == base] \
            if SEQUENTIAL.match(new.netlist.instances[instance][0]) else \
            [instance] if instance in old.netlist.instances else []
        if len(old_match) != 1:
            fail(f"cone input {instance}/{pin} has {len(old_match)} matches in the release")
        return ["instance", old_match[0], pin]

    def tcl(items):
        return " ".join("{" + item + "}" for item in items)

    lines = [f"# Generated by scripts/eco_cones.py from {args.netlist} and {args.release}"]
    cell_names = {}
    for index, name in enumerate(sorted(cells)):
        cell_names[name] = f"{args.prefix}_cell_{index}"
        lines.append(tcl(["cell", cell_names[name], new.netlist.instances[name][0]]))
    for name in sorted(cells):
        master, pins = new.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            lines.append(tcl(["connect", cell_names[name], pin] + reference(net)))
    for base, name, old_name in changed:
        lines.append(tcl(["register", "changed", base, old_name, new.netlist.instances[name][0]]
                         + reference(new.netlist.instances[name][1]["D"])))
    for base, name in added_registers:
        lines.append(tcl(["register", "added", base, name, new.netlist.instances[name][0]]
                         + reference(new.netlist.instances[name][1]["D"])))
    with open(args.patch, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Gates of the release that lose their last load
    dead = set()
    cut = {(old_name, "D") for _, _, old_name in changed}
    candidates, _ = collect_cone(old, [old.netlist.instances[old_name][1]["D"] for _, _, old_name in changed])
    kept_by_reuse = {old.driver[net][0] for net in reused.values() if net in old.driver}
    progress = True
    while progress:
        progress = False
        for name in sorted(candidates - dead):
            master, pins = old.netlist.instances[name]
            outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
            loads = [load for net in outputs for load in old.loads.get(net, [])]
            if any(net in old.netlist.ports for net in outputs):
                continue
            if name in kept_by_reuse:
                continue
            if all(load in cut or load[0] in dead for load in loads):
                dead.add(name)
                progress = True

    # Estimate the counts of sign-off's frozen table
    by_master = defaultdict(int)
    for name in cells:
        by_master[new.netlist.instances[name][0]] += 1
    for base, name in added_registers:
        by_master[new.netlist.instances[name][0]] += 1
    removed_by_master = defaultdict(int)
    for name in dead:
        removed_by_master[old.netlist.instances[name][0]] += 1
    cone_nets = set(net_names) | set(edges)
    dead_nets = {net for name in dead for pin, net in old.netlist.instances[name][1].items()}
    added = len(cells) + len(added_registers)
    rerouted = len(cone_nets) + len(dead_nets) + len(changed) + 3 * len(added_registers)
    report = [
        f"registers changed {len(changed)}, added {len(added_registers)}",
        f"cone cells {len(cells)}, cone inputs {len(edges)}, of which {len(reused)} equal nets of the release",
        f"estimate: cells added {added}, cells removed {len(dead)}, nets routed again {rerouted}",
        "added by type:",
    ]
    report += [f"  {count:5d} {master}" for master, count in sorted(by_master.items())]
    report.append("removed by type:")
    report += [f"  {count:5d} {master}" for master, count in sorted(removed_by_master.items())]
    report.append("removed cells:")
    report += [f"  {name}" for name in sorted(dead)]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report[:3]:
        print(f"eco_cones: {line}")
    print(f"eco_cones: patch {args.patch}, report {args.report}")


if __name__ == "__main__":
    main()
