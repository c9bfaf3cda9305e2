# clock tree picture, run by klayout -zz

import os

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "tree", "gated", "sram"], 1)}

# draw the outlines of the die and the macros, and the driver-to-load lines
for line in open(os.environ["DGR_CLOCK_SEGMENTS"]):
    kind, x0, y0, x1, y1 = line.split()
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    if kind in ("die", "macro"):
        corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
        top.shapes(layers[kind]).insert(db.Path(corners, 300))
    else:
        top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], 150))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
colours = {"die": 0x808080, "macro": 0x60a0ff, "tree": 0xd02020, "gated": 0x20a020, "sram": 0x202020}
for name, layer_index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = list(layers).index(name) + 1
    properties.source_datatype = 0
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = int(os.environ.get("DGR_IMAGE_WIDTH", "800"))
view.save_image(os.environ["DGR_IMAGE"], width, width * 13 // 16)
print("clock image: " + os.environ["DGR_IMAGE"])
