# Draws the boxes that layout_boxes.py lists as a PNG: partitions, SRAM macros and standard cells in their own colours.
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE [-rd width=800]
import os
import pya

boxes_file = os.path.abspath(globals()["boxes"])
png_file = os.path.abspath(globals()["png"])
width = int(globals().get("width", "800"))

# CLASSES
styles = {
    "cell": (1, 0x9fb59f),
    "partition": (2, 0xc8d2e6),
    "sram": (3, 0xd07030),
    "die": (4, 0xffffff),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, _) in styles.items()}

with open(boxes_file) as boxes:
    for row in boxes:
        kind, *corners = row.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# DRAWING
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, colour) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = 0x000000 if kind != "cell" else colour
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
die = top.dbbox()
view.zoom_box(die.enlarged(1.0, 1.0))
height = int(width * die.height() / die.width()) + 1
view.save_image(png_file, width, height)
