# Layout picture

import json
import sys

import klayout.db as db
import klayout.lay as lay

json_path, png_path = sys.argv[1], sys.argv[2]
data = json.load(open(json_path))
if not data["macros"] or not data["units"]:
    sys.exit("layout_picture: no macros or no cells in the database")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("txl")
colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x393b79,
           0xaec7e8, 0x98df8a, 0xffbb78, 0xff9896, 0xc5b0d5, 0x637939, 0xf7b6d2, 0x9edae5, 0x8c6d31, 0x7b4173]
height = 620

# Fix a fill colour and a legend label for each group
units = sorted(name for name in data["units"] if name != "other")
if len(units) > len(colours):
    sys.exit(f"layout_picture: {len(units)} units but only {len(colours)} colours")
groups = [("die", [data["die"]], 0xffffff, 0x000000, None),
          ("macros", data["macros"], 0x505050, 0x000000, "SRAM macros")]
if "other" in data["units"]:
    groups.append(("other", data["units"]["other"], 0xc8c8c8, 0xc8c8c8, "unnamed logic"))
for name, colour in zip(units, colours):
    groups.append((name, data["units"][name], colour, colour, name))
groups.append(("pins", data["pins"], 0x000000, 0x000000, None))

# Place the legend in a column east of the die
x0, y0, x1, y1 = data["die"]
labelled = [group for group in groups if group[4]]
row = (y1 - y0) / len(labelled)
swatch = 0.6 * row
legend_x = x1 + 0.04 * (x1 - x0)
legend_boxes = {}
for position, (name, _, _, _, _) in enumerate(labelled):
    top_y = y1 - position * row
    legend_boxes[name] = [legend_x, top_y - swatch, legend_x + swatch, top_y]

# Draw one layer for each group, with its legend swatch
layer_colours = {}
for number, (name, boxes, fill, frame, _) in enumerate(groups, start=1):
    index = layout.layer(number, 0, name)
    layer_colours[index] = (fill, frame)
    for left, bottom, right, upper in boxes + ([legend_boxes[name]] if name in legend_boxes else []):
        top.shapes(index).insert(db.DBox(left, bottom, right, upper))

# Write the labels on a layer of their own. The text takes its colour from the view, and the layer is
# white because it also draws a dot at each text origin.
text_index = layout.layer(len(groups) + 1, 0, "legend")
layer_colours[text_index] = (0xffffff, 0xffffff)
for name, _, _, _, label in labelled:
    left, bottom, right, upper = legend_boxes[name]
    text = db.DText(label, db.DTrans(right + 0.5 * swatch, (bottom + upper) / 2))
    text.size = 0.7 * swatch
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_index).insert(text)

# Render with scaled text and flat fills
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    fill, frame = layer_colours[properties.layer_index()]
    properties.dither_pattern = 0
    properties.fill_color = fill
    properties.frame_color = frame
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()

# Frame the die and the legend, whose text the fit would cut off
longest = max(len(label) for *_, label in labelled)
legend_right = legend_x + 1.5 * swatch + longest * 0.8 * swatch
margin = 0.02 * (legend_right - x0)
view_box = db.DBox(x0 - margin, y0 - margin, legend_right + margin, y1 + margin)
width = round(height * view_box.width() / view_box.height())
view.zoom_box(view_box)
view.save_image(png_path, width, height)
print("layout_picture: units " + ", ".join(units))
print(f"layout_picture: wrote {png_path} ({width} x {height}) with a legend of {len(labelled)} entries")
