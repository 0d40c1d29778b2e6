import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1:]

colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
fixed = {"die": 0x000000, "macro": 0x808080, "flop": 0x202020, "glue": 0xb0b0b0}

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("placed")
layers = {}
outline = None
with open(boxes_path) as handle:
    for line in handle:
        group, *corners = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        x0, y0, x1, y1 = (int(value) for value in corners)
        if group == "die":
            outline = db.Box(x0, y0, x1, y1)
            top.shapes(layers[group]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 400))
        else:
            top.shapes(layers[group]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
units = sorted(name for name in layers if name not in fixed)
for group, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer + 0}/0@1"
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    colour = fixed.get(group, colours[units.index(group) % len(colours)] if group in units else 0)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if group in ("macro", "flop") else 1
    node.name = group
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
margin = outline.width() // 50
view.zoom_box(db.DBox(outline.enlarged(margin, margin)) * layout.dbu)
width = 1000
height = int(width * (outline.height() + 2 * margin) / (outline.width() + 2 * margin))
view.save_image(image_path, width, height)
