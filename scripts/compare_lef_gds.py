# Abstract against GDS

import os
import re
import sys

import pya


def fail(message):
    print(f"compare_lef_gds: FAIL, {message}")
    sys.exit(1)


# Read the inputs
lef_path = os.environ["COMPARE_LEF"]
gds_path = os.environ["COMPARE_GDS"]
lyt_path = os.environ["COMPARE_LYT"]
for path in (lef_path, gds_path, lyt_path):
    if not os.path.isfile(path):
        print(f"compare_lef_gds: FAIL, {path} is missing")
        sys.exit(2)

# Read the abstract's outline and pins
macro = None
size = None
pins = {}
uses = {}
pin = None
layer = None
with open(lef_path) as lef:
    for number, line in enumerate(lef, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "USE" and pin:
            uses[pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if len(words) != 6 or words[5] != ";":
                fail(f"unparsed line {number} of {lef_path}: {line.strip()}")
            pins[pin].append((layer, tuple(round(float(word) * 1000) for word in words[1:5])))
if macro is None or size is None or not pins:
    fail(f"{lef_path} gives no macro, size or pins")
print(f"compare_lef_gds: abstract {macro}, {size[0]} by {size[1]} um, {len(pins)} pins")

# Find the pin and outline layers in the platform's layer map
with open(lyt_path) as lyt:
    layer_map = " ".join(re.findall(r"layer_map\((.*?)\)</layer-map>", lyt.read()))
if not layer_map.strip():
    fail(f"{lyt_path} has no layer map")
pin_layers = {}
outline_layer = None
for entry in re.findall(r"'([^']+)'", layer_map):
    name, numbers = [part.strip() for part in entry.split(":")]
    number, datatype = (int(part) for part in numbers.split("/"))
    if name.endswith(".PIN"):
        pin_layers[(number, datatype)] = name[:-4]
    elif name == "DIEAREA":
        outline_layer = (number, datatype)
print(f"compare_lef_gds: pins on {len(pin_layers)} layers of the map, datatype "
      f"{sorted(set(datatype for _, datatype in pin_layers))}, outline on {outline_layer}")

# Read the GDS's outline and pin shapes
layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(macro)
if top is None:
    fail(f"{gds_path} has no cell {macro}")
scale = round(1000 * layout.dbu, 6)
outline = None
if outline_layer is not None:
    index = layout.find_layer(*outline_layer)
    boxes = [shape.box for shape in top.shapes(index).each()] if index is not None else []
    if len(boxes) == 1:
        outline = boxes[0]
if outline is None:
    fail(f"{gds_path} has no single outline shape on {outline_layer}")
drawn = {}
for (number, datatype), name in pin_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.is_box():
            continue
        label = shape.property(1)
        if label is None:
            fail(f"a pin shape on {number}/{datatype} has no name property")
        box = shape.box
        drawn.setdefault(str(label), []).append(
            (name, tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))))
print(f"compare_lef_gds: GDS {macro}, outline {outline.width() * layout.dbu:g} by "
      f"{outline.height() * layout.dbu:g} um, {len(drawn)} pins")

# Compare the outlines
misses = []
gds_outline = tuple(round(value * scale) for value in (outline.left, outline.bottom, outline.right, outline.top))
lef_outline = (0, 0, round(size[0] * 1000), round(size[1] * 1000))
if gds_outline != lef_outline:
    misses.append(f"outline {lef_outline} in the abstract, {gds_outline} in the GDS")

# Compare each pin's shapes
for name in sorted(set(pins) | set(drawn)):
    lef_shapes = sorted(pins.get(name, []))
    gds_shapes = sorted(drawn.get(name, []))
    if lef_shapes != gds_shapes:
        misses.append(f"pin {name}: abstract {lef_shapes[:3]}, GDS {gds_shapes[:3]}")

# Check that each signal pin touches an edge
width, height = lef_outline[2], lef_outline[3]
edges = {}
for name, shapes in pins.items():
    if uses.get(name) != "SIGNAL":
        continue
    for layer, (left, bottom, right, top_edge) in shapes:
        side = ("west" if left == 0 else "east" if right == width else
                "south" if bottom == 0 else "north" if top_edge == height else None)
        if side is None:
            misses.append(f"pin {name} on {layer} is off the edges")
        else:
            edges[(side, layer)] = edges.get((side, layer), 0) + 1
for (side, layer), count in sorted(edges.items()):
    print(f"compare_lef_gds: {count} signal pins on the {side} edge on {layer}")

# Report
matched = len(set(pins) & set(drawn)) - sum(1 for miss in misses if miss.startswith("pin "))
print(f"compare_lef_gds: {matched} of {len(pins)} pins match the GDS shape for shape")
for miss in misses:
    print(f"compare_lef_gds: MISS {miss}")
if misses:
    print(f"compare_lef_gds: FAIL, {len(misses)} misses")
    sys.exit(1)
print("compare_lef_gds: PASS")
