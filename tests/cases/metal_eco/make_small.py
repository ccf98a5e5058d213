#!/usr/bin/env python3
"""Small layouts for the metal-only ECO checks."""

import sys

import klayout.db as db

# Base and metal layers, by the kit's layer map
BASE = {"well": 1, "fin": 2, "Gate": 7, "GCut": 10, "Active": 11, "Nselect": 12, "Pselect": 13, "LIG": 16,
        "LISD": 17, "V0": 18, "SDT": 88, "SLVT": 97, "LVT": 98, "BOUNDARY": 100}
M1, M2 = 19, 20

RELEASE = [
    ("FILLER_0_1", "FILLERxp5_ASAP7_75t_L", 540, 270, "N", "PLACED"),
    ("TAP_0", "TAPCELL_ASAP7_75t_L", 0, 270, "N", "FIXED"),
    ("u_csr.flag", "SDFHx1_ASAP7_75t_R", 1080, 270, "FS", "PLACED"),
    ("spare_00_inv0", "INVx2_ASAP7_75t_L", 2160, 270, "N", "FIXED"),
]


def write_def(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 5000 2000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orient, status in components:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    open(path, "w").write("\n".join(lines) + "\n")


def cell(layout, name, threshold):
    """A cell with a box on every base layer, its threshold layer only if it has one."""
    result = layout.create_cell(name)
    for layer_name, number in BASE.items():
        if layer_name in ("SLVT", "LVT") and layer_name != threshold:
            continue
        result.shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 216, 270))
    result.shapes(layout.layer(M1, 0)).insert(db.Box(20, 20, 40, 250))
    return result


def write_gds(path, moved=False, swapped=False, added=False, metal=False, without=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("small")
    inverter = cell(layout, "INVx2_ASAP7_75t_L", "LVT")
    register = cell(layout, "SDFHx1_ASAP7_75t_R" if not swapped else "SDFHx1_ASAP7_75t_L",
                    None if not swapped else "LVT")
    fast = cell(layout, "INVx1_ASAP7_75t_SL", "SLVT")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(2160, 270)))
    top.insert(db.CellInstArray(fast.cell_index(), db.Trans(2700, 270)))
    top.insert(db.CellInstArray(register.cell_index(), db.Trans(1080 + (54 if moved else 0), 270)))
    if added:
        buffer = cell(layout, "BUFx2_ASAP7_75t_L", "LVT")
        top.insert(db.CellInstArray(buffer.cell_index(), db.Trans(540, 270)))
    top.shapes(layout.layer(M2, 0)).insert(db.Box(0, 100, 3000 if metal else 2000, 118))
    if without is not None:
        for item in layout.each_cell():
            item.shapes(layout.layer(BASE[without], 0)).clear()
    layout.write(path)


def main():
    folder = sys.argv[1]
    write_def(f"{folder}/release.def", RELEASE)
    write_def(f"{folder}/good.def", RELEASE)
    write_def(f"{folder}/added.def", RELEASE + [("selftest_buffer", "BUFx2_ASAP7_75t_L", 3240, 270, "N", "PLACED")])
    write_def(f"{folder}/removed.def", RELEASE[1:])
    write_def(f"{folder}/moved.def", [item if item[0] != "u_csr.flag" else item[:2] + (1134,) + item[3:]
                                      for item in RELEASE])
    write_def(f"{folder}/swapped.def", [item if item[0] != "u_csr.flag" else (item[0], "SDFHx1_ASAP7_75t_L") + item[2:]
                                        for item in RELEASE])
    write_def(f"{folder}/flipped.def", [item if item[0] != "u_csr.flag" else item[:4] + ("N", item[5])
                                        for item in RELEASE])
    write_def(f"{folder}/unfixed.def", [item if item[0] != "TAP_0" else item[:5] + ("PLACED",) for item in RELEASE])
    with open(f"{folder}/truncated.def", "w") as out:
        out.write("".join(open(f"{folder}/release.def").readlines()[:6]))
    write_gds(f"{folder}/release.gds")
    write_gds(f"{folder}/good.gds", metal=True)
    write_gds(f"{folder}/moved.gds", moved=True)
    write_gds(f"{folder}/swapped.gds", swapped=True)
    write_gds(f"{folder}/added.gds", added=True)
    write_gds(f"{folder}/release_without_sdt.gds", without="SDT")
    write_gds(f"{folder}/good_without_sdt.gds", metal=True, without="SDT")
    open(f"{folder}/broken.gds", "w").write("not a GDS file\n")
    print(f"make_small: layouts in {folder}")


if __name__ == "__main__":
    main()
