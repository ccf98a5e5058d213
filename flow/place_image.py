# Placement picture

import os
import re

import pya

# Read cell sizes from the LEF files
sizes = {}
for path in os.environ["LAYOUT_LEFS"].split():
    with open(path) as lef:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

print(f"place image: reading {os.environ['LAYOUT_DEF']}")
with open(os.environ["LAYOUT_DEF"]) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("\nEND PINS")] if "\nPINS" in text else ""

# Draw one box a placed instance, by kind
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
units_by_prefix = [("u_viterbi", "detector"), ("u_fir", "filter"), ("u_adapt", "adaptation"),
                   ("u_align", "aligners"), ("u_store", "store")]
kinds = ["die", "macro", "cell", "tap"] + [unit for _, unit in units_by_prefix] + ["pin", "spare", "highlight"]

# Cells named in LAYOUT_HIGHLIGHT, such as those an ECO added, are drawn larger on top
highlighted = set()
if os.environ.get("LAYOUT_HIGHLIGHT"):
    highlighted = {line.strip().replace("\\", "") for line in open(os.environ["LAYOUT_HIGHLIGHT"]) if line.strip()}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(pya.DBox(*die))
pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for name, master, x, y, orient in re.findall(pattern, components, re.M | re.S):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    kind = "macro" if master.startswith("fakeram") else "tap" if master.startswith(("TAPCELL", "FILLER", "DECAP")) else "cell"
    if kind == "cell":
        bare = name.lstrip("\\")
        kind = next((unit for prefix, unit in units_by_prefix if bare.startswith(prefix)), "cell")
    canvas.shapes(layers[kind]).insert(pya.DBox(left, bottom, left + width, bottom + height))

    # Draw spare cells larger, so that each module shows at this scale
    if name.lstrip("\\").startswith("spare_"):
        canvas.shapes(layers["spare"]).insert(pya.DBox(left - 1.0, bottom - 1.0, left + width + 1.0, bottom + height + 1.0))
    if name.lstrip("\\").replace("\\", "") in highlighted:
        canvas.shapes(layers["highlight"]).insert(pya.DBox(left - 0.6, bottom - 0.6, left + width + 0.6, bottom + height + 0.6))
for x, y in re.findall(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
    canvas.shapes(layers["pin"]).insert(pya.DBox(float(x) / units - 0.4, float(y) / units - 0.4, float(x) / units + 0.4, float(y) / units + 0.4))

# Render with fixed colours
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
colours = {"die": "#404040", "macro": "#8a9bb8", "cell": "#707070", "tap": "#e6e6e6", "pin": "#d02020",
           "detector": "#c0392b", "filter": "#2e86c1", "adaptation": "#d4ac0d", "aligners": "#8e44ad", "store": "#27ae60",
           "spare": "#ff00c8", "highlight": "#000000"}
for index, kind in enumerate(kinds, 1):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{index}/0"
    layer.fill_color = int(colours[kind][1:], 16)
    layer.frame_color = int(colours[kind][1:], 16)
    layer.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_IMAGE"], 1600, 820)
print(f"place image: wrote {os.environ['LAYOUT_IMAGE']}")
