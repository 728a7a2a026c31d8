import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "unit0": 0x3c78d8,
    "unit1": 0x6aa84f,
    "unit2": 0x8e7cc3,
    "unit3": 0xe69138,
    "turbo": 0xcc0000,
    "ldpc": 0xf1c232,
    "buffers": 0x45818e,
    "other": 0x999999,
    "macro": 0x222222,
    "die": 0x000000,
    "notch": 0x666666,
}

listing, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("cdec")
layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS)}

with open(listing) as handle:
    for line in handle:
        group, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        shape = db.Box(x0, y0, x1, y1)
        if group == "die":
            top.shapes(layers[group]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                      db.Point(x0, y1), db.Point(x0, y0)], 400))
        else:
            top.shapes(layers[group]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "cdec"
for name, colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % list(COLOURS).index(name)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name in ("macro", "notch") else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 700)
