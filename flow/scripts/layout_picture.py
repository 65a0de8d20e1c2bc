import os
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
boxes_file = os.environ["PICTURE_BOXES"]
out_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# BOXES INTO A LAYOUT
# Each kind of object gets a layer of its own; pins are enlarged so that they show at this scale.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = {"die": (1, "#202020", 1), "cell": (2, "#5b84c4", 0), "tap": (3, "#9aa5b1", 0),
         "macro": (4, "#d9822b", 0), "pin": (5, "#c0392b", 0)}
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}

with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for kind, (number, color, pattern) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out_file, width, height)
print(f"wrote {out_file} ({width} x {height})")
sys.exit(0)
