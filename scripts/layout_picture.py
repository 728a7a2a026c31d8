import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x202020,
    "unit0": 0x3a78d8,
    "unit1": 0x4caf50,
    "unit2": 0x00897b,
    "unit3": 0x8e24aa,
    "input_buffer": 0xff7043,
    "output_buffer": 0xfdd835,
    "ldpc_control": 0xe53935,
    "turbo_control": 0xf9a825,
    "banks": 0x6d4c41,
    "registers": 0x00bcd4,
    "other": 0xa0a0a0,
    "notch": 0xd8d8d8,
}


def main(boxes_path, png_path):
    layout = db.Layout()
    top = layout.create_cell("cdec")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    outline = layout.layer(100, 0)
    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                x1, y1, x2, y2, dbu = (int(value) for value in fields[1:])
                layout.dbu = 1.0 / dbu
                width = (x2 - x1) // 300
                for edge in (db.Box(x1, y1, x2, y1 + width), db.Box(x1, y2 - width, x2, y2),
                             db.Box(x1, y1, x1 + width, y2), db.Box(x2 - width, y1, x2, y2)):
                    top.shapes(outline).insert(edge)
                continue
            group = fields[0]
            x1, y1, x2, y2 = (int(value) for value in fields[1:])
            top.shapes(layers[group]).insert(db.Box(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), 0)
    order = ["notch", "other"] + [name for name in COLOURS if name not in ("notch", "other", "macro")] + ["macro"]
    for name in order:
        props = lay.LayerPropertiesNode()
        props.source = f"{list(COLOURS).index(name) + 1}/0@1"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 0
        props.width = 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    frame = lay.LayerPropertiesNode()
    frame.source = "100/0@1"
    frame.frame_color = 0x000000
    frame.fill_color = 0x000000
    frame.dither_pattern = 0
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 900, 700)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
