# ==============================================================================
# picture.py
# Layout picture from the boxes of a database
# ==============================================================================
# usage: klayout -zz -rd boxes=BLOCK.boxes -rd out=BLOCK.png -r picture.py

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# One layer for each kind of box, drawn in this order
kinds = ["die", "cell", "tap", "other", "macro", "blockage", "pin"]
colors = {"die": 0x000000, "cell": 0x3a7bd5, "tap": 0xb0b0b0, "other": 0x808080,
          "macro": 0x404040, "blockage": 0xe04040, "pin": 0xf0a000}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}

with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (int(value) for value in corners)
        shape = pya.Box(x1, y1, x2, y2)
        if kind == "die":
            corners = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
            top.shapes(layers[kind]).insert(pya.Path(corners, 300))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 0 if kind in ("cell", "macro", "pin", "tap") else 5
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, int(globals().get("width", 1200)), int(globals().get("height", 800)))
