# Layout picture

import json
import sys

import klayout.db as db
import klayout.lay as lay

json_path, png_path = sys.argv[1], sys.argv[2]
data = json.load(open(json_path))
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("txl")
colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f", "#aec7e8", "#98df8a"]

# Draw one layer for each group of shapes
def draw(name, boxes, number):
    index = layout.layer(number, 0, name)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    return index

groups = [("die", [data["die"]]), ("macros", data["macros"])]
groups += sorted(data["units"].items())
groups += [("pins", data["pins"])]
for number, (name, boxes) in enumerate(groups, start=1):
    draw(name, boxes, number)
if not data["macros"] or not data["units"]:
    sys.exit("layout_picture: no macros or no cells in the database")

# Render with a colour for each unit
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
unit_number = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name
    properties.dither_pattern = 0
    if name == "die":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
    elif name == "macros":
        properties.fill_color = 0x505050
        properties.frame_color = 0x000000
    elif name == "straps":
        properties.fill_color = 0xd8d8d8
        properties.frame_color = 0xd8d8d8
    elif name == "other":
        properties.fill_color = 0xc8c8c8
        properties.frame_color = 0xc8c8c8
    elif name == "pins":
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
    else:
        colour = int(colours[unit_number % len(colours)][1:], 16)
        unit_number += 1
        properties.fill_color = colour
        properties.frame_color = colour
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 960, 620)
print("layout_picture: units " + ", ".join(name for name, _ in sorted(data["units"].items())))
print(f"layout_picture: wrote {png_path}")
