# Routed layout picture

import os

import pya

# Load the merged layout with the platform's layer colours
gds = os.environ["LAYOUT_GDS"]
print(f"layout image: reading {gds}")
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.environ["LAYOUT_LYP"])
view.max_hier()

# Show the drawn metal from M3 up
# Cell interiors at this scale are a uniform fill, so the picture keeps to routing and grid.
colours = {"30/0": 0x4060ff, "40/0": 0xff4040, "50/0": 0x30c030, "60/0": 0xffa000,
           "70/0": 0xc040ff, "80/0": 0x00b0b0, "90/0": 0x909090}
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    source = properties.source.split("@")[0]
    copy = properties.dup()
    copy.visible = source in colours
    if source in colours:
        copy.fill_color = colours[source]
        copy.frame_color = colours[source]
        copy.dither_pattern = 0
        copy.transparent = True
    view.set_layer_properties(iterator, copy)
    iterator.next()

# Write the picture
view.zoom_fit()
view.save_image(os.environ["LAYOUT_IMAGE"], 1600, 820)
print(f"layout image: wrote {os.environ['LAYOUT_IMAGE']}")
