import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# one layer a kind of cell, in the order drawn
kinds = {
    "tap": "#d0d0d0",
    "logic": "#f0a030",
    "buffer": "#3fa34d",
    "flop": "#2f6fd0",
    "gate": "#d02f2f",
    "memory": "#8a8a8a",
    "die": "#000000",
}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("slice")
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(kinds)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()
view.clear_layers()
for kind, colour in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(kind) + 1}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 900, 470)
