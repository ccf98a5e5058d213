#!/usr/bin/env python3
# Spare check cases

import copy
import os
import sys

SLOTS = [
    ("inv0", "INVx2_ASAP7_75t_L", ["A"], "Y"),
    ("inv1", "INVx2_ASAP7_75t_L", ["A"], "Y"),
    ("buf", "BUFx2_ASAP7_75t_L", ["A"], "Y"),
    ("nand", "NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("nor", "NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("ao21", "AO21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    ("oa21", "OA21x2_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    ("xor", "XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("ao22", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    ("reg", "SDFHx1_ASAP7_75t_R", ["D", "SE", "SI"], "QN"),
]
TIE = "TIELOx1_ASAP7_75t_L"
SETTINGS = {
    "SPARE_CELLS": " ".join(f"{slot}:{master}" for slot, master, _, _ in SLOTS),
    "SPARE_TIE_CELL": TIE,
    "SPARE_TIE_FANOUT": "24",
    "SPARE_TIE_REACH": "10",
    "SPARE_CLOCKS": "clk_core",
    "SPARE_REACH": "30",
    "SPARE_UNITS": "register_port:^u_(csr|regs)[./] adaptation:^u_adapt[./] store_control:^u_store[./]",
    "SPARE_UNIT_RADIUS": "10",
    "SPARE_MIN_SHARE": "20",
}

# Module places in um and the unit whose flops stand around each
MODULES = [(20.0, 12.0, "u_csr"), (20.0, 38.0, "u_adapt"), (60.0, 12.0, "u_store"), (60.0, 38.0, "u_fir")]
FLOP_OFFSETS = [(-4.0, -3.0), (-2.0, 3.0), (0.0, -5.0), (3.0, 2.0), (5.0, -1.0)]
LOGIC_CELLS = {"u_csr": 15, "u_adapt": 15, "u_store": 15, "u_fir": 55}
SITE = 0.054
ROW = 0.27


class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}

    def place(self, name, master, x, y, orient="N", status="PLACED"):
        x = round(x / SITE) * SITE
        y = round(y / ROW) * ROW
        self.components[name] = [master, x, y, orient, status]

    def connect(self, net, instance, pin):
        self.disconnect(instance, pin)
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for members in self.nets.values():
            if (instance, pin) in members:
                members.remove((instance, pin))

    def remove(self, name):
        del self.components[name]
        for net in self.nets:
            self.nets[net] = [member for member in self.nets[net] if member[0] != name]

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 120000 50000 ) ;", ""]
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, orient, status) in self.components.items():
            lines.append(f"- {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
        lines += ["END COMPONENTS", "", "PINS 1 ;",
                  "- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK",
                  "  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;", "END PINS", ""]
        nets = {net: members for net, members in self.nets.items() if members or net == "clk_core"}
        lines.append(f"NETS {len(nets)} ;")
        for net, members in nets.items():
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            if net == "clk_core":
                pins = "( PIN clk_core ) " + pins
            lines.append(f"- {net} {pins} ;")
        lines += ["END NETS", "", "END DESIGN", ""]
        with open(path, "w") as out:
            out.write("\n".join(lines))


def base_layout():
    layout = Layout()

    # Clock root
    layout.place("clkbuf_0", "BUFx4_ASAP7_75t_L", 40.0, 25.0)
    layout.connect("clk_core", "clkbuf_0", "A")
    layout.connect("clknet_0", "clkbuf_0", "Y")

    # Flops and logic of each unit
    for centre_x, centre_y, unit in MODULES:
        for index, (dx, dy) in enumerate(FLOP_OFFSETS):
            name = f"{unit}.state_reg_{index}"
            layout.place(name, "SDFHx1_ASAP7_75t_R", centre_x + dx - 0.7, centre_y + dy)
            layout.connect("clknet_0", name, "CLK")
        for index in range(LOGIC_CELLS[unit]):
            layout.place(f"{unit}.logic_{index}", "NAND2x1_ASAP7_75t_R",
                         centre_x - 8.0 + (index % 8) * 2.0, centre_y + 6.0 + (index // 8) * 0.54)

    # Functional nets for the edited cases
    layout.connect("u_fir.n1", "u_fir.logic_0", "Y")
    layout.connect("u_fir.n1", "u_fir.logic_1", "A")

    # Spare modules in two rows about their place, the tie first
    for module, (centre_x, centre_y, _) in enumerate(MODULES):
        prefix = f"spare_{module:02d}"
        cells = [("tie", TIE, [], "L")] + SLOTS
        for position, (slot, master, inputs, _) in enumerate(cells):
            row, column = divmod(position, 6)
            layout.place(f"{prefix}_{slot}", master, centre_x - 4.0 + column * 1.4, centre_y + row * ROW,
                         "FS" if row else "N", "FIXED")
            for pin in inputs:
                layout.connect(f"{prefix}_low", f"{prefix}_{slot}", pin)
        layout.connect(f"{prefix}_low", f"{prefix}_tie", "L")
        layout.connect("clknet_0", f"{prefix}_reg", "CLK")
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTPUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "config.mk"), "w") as config:
        config.write("# Spare settings of the check cases\n")
        for name, value in SETTINGS.items():
            config.write(f"export {name} = {value}\n")

    base = base_layout()
    cases = {"base": base}

    # Module without its ao21
    case = copy.deepcopy(base)
    case.remove("spare_01_ao21")
    cases["missing_slot"] = case

    # Spare nand taken to RVT
    case = copy.deepcopy(base)
    case.components["spare_02_nand"][0] = "NAND2x1_ASAP7_75t_R"
    cases["threshold_swap"] = case

    # Spare buffer four sites east
    case = copy.deepcopy(base)
    case.components["spare_02_buf"][1] += 4 * SITE
    cases["moved"] = case

    # Module without its nor, the reference of an added spare and the layout of a removed one
    case = copy.deepcopy(base)
    case.remove("spare_03_nor")
    cases["without_nor"] = case

    # Spare oa21 no longer fixed
    case = copy.deepcopy(base)
    case.components["spare_03_oa21"][4] = "PLACED"
    cases["unfixed"] = case

    # Flop far from every module
    case = copy.deepcopy(base)
    case.place("u_fir.far_reg", "SDFHx1_ASAP7_75t_R", 110.0, 25.0)
    case.connect("clknet_0", "u_fir.far_reg", "CLK")
    cases["beyond_reach"] = case

    # Control unit of three times its cells
    case = copy.deepcopy(base)
    for index in range(40):
        case.place(f"u_csr.extra_{index}", "NAND2x1_ASAP7_75t_R", 10.0 + (index % 10) * 2.0, 22.0 + (index // 10) * 0.54)
    cases["unit_share"] = case

    # Second module's inputs on the first module's tie
    case = copy.deepcopy(base)
    for instance, pin in list(case.nets["spare_01_low"]):
        if instance != "spare_01_tie":
            case.connect("spare_00_low", instance, pin)
    cases["tie_fanout"] = case

    # Spare xor 12 um east of its tie
    case = copy.deepcopy(base)
    case.components["spare_00_xor"][1] += 12.0
    cases["tie_distance"] = case

    # Spare nand input on a functional net
    case = copy.deepcopy(base)
    case.connect("u_fir.n1", "spare_00_nand", "A")
    cases["functional_input"] = case

    # Spare register clocked from a functional net
    case = copy.deepcopy(base)
    case.connect("u_fir.n1", "spare_03_reg", "CLK")
    cases["clock"] = case

    # Too much logic at the top for the spares' share
    case = copy.deepcopy(base)
    for index in range(80):
        case.place(f"extra_{index}", "NAND2x1_ASAP7_75t_R", 80.0 + (index % 10) * 2.0, 20.0 + (index // 10) * 0.54)
    cases["share"] = case

    # Spare inverter used by an ECO
    case = copy.deepcopy(base)
    case.connect("u_fir.n1", "spare_00_inv0", "A")
    case.connect("u_fir.eco", "spare_00_inv0", "Y")
    case.connect("u_fir.eco", "u_fir.logic_2", "A")
    cases["eco"] = case

    # Spare register in a scan chain, and one driving logic
    case = copy.deepcopy(base)
    case.connect("spare_01_chain", "spare_01_reg", "QN")
    case.connect("spare_01_chain", "u_fir.state_reg_0", "SI")
    cases["chain"] = case
    case = copy.deepcopy(base)
    case.connect("spare_01_out", "spare_01_reg", "QN")
    case.connect("spare_01_out", "u_fir.logic_3", "B")
    cases["register_load"] = case

    # No spare at all
    case = copy.deepcopy(base)
    for name in [name for name in case.components if name.startswith("spare_")]:
        case.remove(name)
    cases["no_spare"] = case

    for name, layout in cases.items():
        layout.write(os.path.join(out, f"{name}.def"))
    print(f"make_cases: {len(cases)} layouts and config.mk in {out}")


main()
