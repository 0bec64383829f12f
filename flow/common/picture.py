import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = {
    "die": ("#ffffff", "#000000"),
    "cell": ("#7fa7d9", "#7fa7d9"),
    "macro": ("#c0504d", "#7f2020"),
    "keepout": ("#f0c000", "#806000"),
    "pin": ("#000000", "#000000"),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}

pin_size = 300
for line in open(shapes_file):
    kind, *box = line.split()
    x1, y1, x2, y2 = map(int, box)
    if kind == "pin":
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        x1, y1, x2, y2 = x - pin_size, y - pin_size, x + pin_size, y + pin_size
    top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, kind in enumerate(styles, 1):
    fill, frame = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()

die = layout.top_cell().bbox()
height = 500
width = max(100, round(height * die.width() / die.height()))
view.save_image(image_file, width, height)
