"""Render the final GDS as a PNG with its routing metals."""

import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, png = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
if view.cellviews() == 0:
    sys.exit("no layout loaded from " + gds)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# drawn routing metals only, since the cells' own layers hide the wiring;
# the supply straps above M7 are left out
colours = {"M2": 0x4060d0, "M3": 0xd04040, "M4": 0x40a040, "M5": 0xe09020, "M6": 0x9040c0, "M7": 0x20a0a0}
for node in view.each_layer():
    words = node.name.split()
    node.visible = len(words) == 5 and words[3] in colours and words[4] == "drawing"
    if node.visible:
        node.fill_color = colours[words[3]]
        node.frame_color = colours[words[3]]
        node.dither_pattern = 2

view.save_image_with_options(png, 1000, 1100, 0, 0, 0, db.DBox(), False)
