#!/usr/bin/env python3
"""Base layers of a metal-only ECO against its release."""

import argparse
import sys
import time

import klayout.db as db


def refuse(message):
    print(f"xor_base_layers: FAIL, {message}")
    sys.exit(2)


def read_layer_map(path):
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        refuse(f"cannot read the layer map: {error}")
    for line in lines:
        words = line.split()
        if len(words) != 4 or line.lstrip().startswith("#"):
            continue
        name, purpose, layer, datatype = words
        if layer.isdigit() and datatype.isdigit():
            entries.append((name, purpose, int(layer), int(datatype)))
    if not entries:
        refuse(f"no layers in {path}")
    return entries


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        refuse(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        refuse(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Exit 0 passes, 1 fails and 2 could not compare
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--base-layers", nargs="+", required=True, help="names of the base layers in the map")
    parser.add_argument("--metal-layers", nargs="+", required=True, help="names of the metal and via layers")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--show-metal", action="store_true",
                        help="also XOR the metal and via layers, for the record only")
    parser.add_argument("base")
    parser.add_argument("eco")
    args = parser.parse_args()

    # Layer numbers by the kit's names
    entries = read_layer_map(args.layer_map)
    names = {}
    for name, purpose, layer, datatype in entries:
        names.setdefault((layer, datatype), f"{name} {purpose}")
    drawn = {name: (layer, datatype) for name, purpose, layer, datatype in entries if purpose == "drawing"}
    for name in args.base_layers + args.metal_layers:
        if name not in drawn:
            refuse(f"layer {name} has no drawing purpose in {args.layer_map}")
    metal_numbers = {drawn[name][0] for name in args.metal_layers}
    base_numbers = {drawn[name] for name in args.base_layers}
    if metal_numbers & {layer for layer, _ in base_numbers}:
        refuse("a layer is named both base and metal")

    start = time.time()
    base, base_top = read_gds(args.base)
    eco, eco_top = read_gds(args.eco)
    print(f"xor_base_layers: read {args.base} and {args.eco} in {time.time() - start:.0f} s")
    if base_top.name != eco_top.name:
        print(f"xor_base_layers: top cells differ, {base_top.name} and {eco_top.name}")

    store = db.DeepShapeStore()
    store.threads = args.threads

    def region(layout, top, spec):
        index = layout.find_layer(*spec)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index), store)

    # XOR every layer but the metal and via layers
    specs = {(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()}
    compared = sorted(spec for spec in specs if spec[0] not in metal_numbers)
    skipped = sorted(spec for spec in specs if spec[0] in metal_numbers)
    differing = []
    counts = {}
    for spec in compared:
        first = region(base, base_top, spec)
        second = region(eco, eco_top, spec)
        difference = (first ^ second).count()
        counts[spec] = (first.count(), second.count())
        label = names.get(spec, "not in the kit's map")
        print(f"  {spec[0]:3d}/{spec[1]:<3d} {label:22s} base {counts[spec][0]:9d}  eco {counts[spec][1]:9d}  xor {difference}")
        if difference:
            differing.append(f"{spec[0]}/{spec[1]} ({label}): {difference}")
    if args.show_metal:
        changed = []
        for spec in skipped:
            difference = (region(base, base_top, spec) ^ region(eco, eco_top, spec)).count()
            if difference:
                changed.append(f"{names.get(spec, spec)} {difference}")
        print(f"xor_base_layers: metal and via layers that differ, for the record: {', '.join(changed) or 'none'}")
    else:
        print(f"xor_base_layers: metal and via layers not compared: "
              + " ".join(f"{layer}/{datatype}" for layer, datatype in skipped))

    missing = [name for name in args.base_layers if sum(counts.get(drawn[name], (0, 0))) == 0]
    if missing:
        print(f"xor_base_layers: FAIL, base layers drawn in neither file: {' '.join(missing)}")
        sys.exit(1)
    if differing:
        print(f"xor_base_layers: FAIL, {len(differing)} layers differ: " + "; ".join(differing))
        sys.exit(1)
    print(f"xor_base_layers: PASS, {len(compared)} layers equal, {len(args.base_layers)} base layers among them, "
          f"in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
