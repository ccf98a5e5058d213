# Clock tree picture by level

import os
import re
import sys
from collections import defaultdict

import pya

clock = os.environ.get("LAYOUT_CLOCK", "clk_core")

# Buffers, inverters and clock gates of the ASAP7 library, by name
tree_cell = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")


def fail(message):
    print(f"clock image: FAIL, {message}")
    sys.exit(1)


# Read cell sizes, classes and output pins from the LEF files
sizes = {}
blocks = set()
outputs = defaultdict(set)
for path in os.environ["LAYOUT_LEFS"].split():
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
            blocks.add(name)
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                outputs[name].add(pin)

# Read the die, the instances and the clock port
def_path = os.environ["LAYOUT_DEF"]
print(f"clock image: reading {def_path}")
try:
    with open(def_path) as def_file:
        text = def_file.read()
except OSError as error:
    fail(f"cannot read {def_path}: {error}")
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]


def section(name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        fail(f"no {name} section in {def_path}")
    return text[start.end():end.start()]


instances = {}
pattern = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orient in re.findall(pattern, section("COMPONENTS"), re.M | re.S):
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    instances[name] = (master, float(x) / units, float(y) / units, width, height)
port = re.search(rf"^\s*-\s+{re.escape(clock)}\s+\+\s+NET\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                 section("PINS"), re.M | re.S)
if not port:
    fail(f"no placed pin {clock} in {def_path}")
port_net = port.group(1)
port_place = (float(port.group(2)) / units, float(port.group(3)) / units)


def centre(name):
    master, left, bottom, width, height = instances[name]
    return left + width / 2, bottom + height / 2


# Read each net's connections and routed segments
net_pins = {}
net_wires = {}
pin_nets = defaultdict(dict)
for statement in re.split(r"\n\s*-\s+", section("NETS"))[1:]:
    statement = statement.rstrip().rstrip(";")
    name, _, rest = statement.partition(" ")
    head = rest.split("+", 1)[0]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    net_pins[name] = pins
    for instance, pin in pins:
        pin_nets[instance][pin] = name
    net_wires[name] = rest[len(head):]


def segments(routing):
    found = []
    for shape in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", routing)[1:]:
        shape = re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)", "", shape)
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", shape):
            point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
            if last is not None and point != last:
                found.append((last, point))
            last = point
    return found


# Walk the tree by level from the clock port
if not net_pins.get(port_net):
    fail(f"net {port_net} of pin {clock} has no connections")
levels = []
level_of = {}
current = [port_net]
while current:
    levels.append(current)
    for net in current:
        level_of[net] = len(levels)
    following = []
    for net in current:
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN" or instance not in instances:
                continue
            master = instances[instance][0]
            if not tree_cell.match(master) or pin in outputs[master]:
                continue
            for output in sorted(outputs[master]):
                driven = pin_nets[instance].get(output)
                if driven and driven not in level_of and driven not in following:
                    following.append(driven)
    current = following

# Draw the die, the macros, the wires and the tree cells
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("clock")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
text_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(pya.DBox(*die))
for name, (master, left, bottom, width, height) in instances.items():
    if master in blocks:
        canvas.shapes(macro_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))

# Colours run from red at the root to purple and brown at the leaves
palette = ["#d7191c", "#f07c28", "#e6b800", "#66bd63", "#1a9850", "#17becf", "#2b6cb0", "#9a7fd1", "#c51b7d",
           "#8c564b", "#7f7f7f", "#bcbd22"]
die_width = die[2] - die[0]
wire_width = die_width / 800
square = die_width / 250
routed = any(segments(net_wires[net]) for net in level_of)
print(f"clock image: {clock} from net {port_net}, {len(levels)} levels, "
      f"{'routed wires' if routed else 'straight lines from driver to sinks, counted as Manhattan length'}")
summary = []
for number, nets in enumerate(levels, 1):
    wire_layer = picture.layer(10 + number, 0)
    cell_layer = picture.layer(100 + number, 0)
    width = wire_width * max(1.0, 3.0 - 0.4 * (number - 1))
    drivers = set()
    length = 0.0
    for net in nets:
        pins = net_pins.get(net, [])
        driver = next(((instance, pin) for instance, pin in pins
                       if instance in instances and pin in outputs[instances[instance][0]]), None)
        if driver:
            drivers.add(driver[0])
            x, y = centre(driver[0])
            canvas.shapes(cell_layer).insert(pya.DBox(x - square / 2, y - square / 2, x + square / 2, y + square / 2))
            start = (x, y)
        else:
            drivers.add(f"PIN {clock}")
            start = port_place
        wires = segments(net_wires[net]) if routed else [
            (start, centre(instance)) for instance, pin in pins if instance in instances and (instance, pin) != driver]
        for first, second in wires:
            length += abs(second[0] - first[0]) + abs(second[1] - first[1])
            canvas.shapes(wire_layer).insert(pya.DPath([pya.DPoint(*first), pya.DPoint(*second)], width))
    summary.append((number, len(nets), len(drivers), length))
    print(f"  level {number:2d}: {len(nets):5d} nets, {len(drivers):5d} drivers, {length:10.1f} um of wire")

# Label the levels beside the die
# Labels are drawn as shapes, because the viewer's own text font does not scale with the picture.
font = pya.TextGenerator.default_generator()


def label(words, x, y, height):
    shapes = font.text(words, picture.dbu, height / font.dheight())
    shapes.move(round(x / picture.dbu), round(y / picture.dbu))
    canvas.shapes(text_layer).insert(shapes)


row = (die[3] - die[1]) / max(len(levels) + 2, 14)
left = die[2] + die_width * 0.03
top = die[3]
label(f"{clock} by level", left, top - row * 0.6, row * 0.5)
for number, nets, drivers, length in summary:
    bottom = top - (number + 0.5) * row
    canvas.shapes(picture.layer(10 + number, 0)).insert(pya.DBox(left, bottom, left + row * 1.4, bottom + row * 0.6))
    net_word = "net" if nets == 1 else "nets"
    label(f"{number}: {nets} {net_word}, {length:.0f} um", left + row * 1.8, bottom + row * 0.08, row * 0.45)

# Render with fixed colours
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(source, colour, frame=None, hollow=False, width=1):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int((frame or colour)[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show("2/0", "#e4e9f2", "#9aa8c0")
show("1/0", "#404040", hollow=True, width=2)
# Layers shown later are drawn on top, so the root comes last
for number in range(len(levels), 0, -1):
    show(f"{10 + number}/0", palette[(number - 1) % len(palette)])
for number in range(len(levels), 0, -1):
    show(f"{100 + number}/0", palette[(number - 1) % len(palette)], "#000000")
show("3/0", "#202020")
view.max_hier()
margin = die_width * 0.01
view.zoom_box(pya.DBox(die[0] - margin, die[1] - margin, left + die_width * 0.32, die[3] + margin))
image = os.environ["LAYOUT_IMAGE"]
view.save_image(image, 1600, 680)
print(f"clock image: wrote {image}")
