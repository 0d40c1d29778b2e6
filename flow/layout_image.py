import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Writes a PNG of a routed layout from its GDS.")
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--show", nargs="*", default=[], help="the only layers drawn, by name, such as M2 M3")
args = parser.parse_args()

layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = top.dbbox()

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The grid and the cells' own layers cover the routing at this scale, so only some are drawn.
palette = [0x1f5fbf, 0x2ca02c, 0xd62728, 0xff9f1c, 0x9467bd, 0x17becf, 0x8c564b, 0x7f7f7f]

# Entries are named as in "40   / 0     M4 drawing".
for node in view.each_layer():
    words = node.name.replace("/", " ").split()
    if args.show and (len(words) < 4 or words[2] not in args.show or words[3] != "drawing"):
        node.visible = False
    elif args.show:
        colour = palette[args.show.index(words[2]) % len(palette)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = False

height = max(1, round(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
