import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# one layer a kind of object, in the order drawn
kinds = {
    "slice": "#b8b8b8",
    "tap": "#d8d8d8",
    "logic": "#2f6fd0",
    "link": "#d02f2f",
    "port": "#3fa34d",
    "repeater": "#f0a030",
    "clock": "#a040c0",
    "die": "#000000",
}
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("fmon_top")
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
for index, (kind, colour) in enumerate(kinds.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, width, height)
