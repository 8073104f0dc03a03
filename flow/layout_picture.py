import sys

import klayout.db as db
import klayout.lay as lay

dump_path = sys.argv[1]
image_path = sys.argv[2]

colours = {
    "die": 0x202020,
    "core": 0x606060,
    "pad": 0xb0b0b0,
    "macro": 0x3060c0,
    "port_a": 0xe07020,
    "port_b": 0xe0c020,
    "lanes": 0x40a040,
    "unmix": 0xc03030,
    "sort": 0xa040c0,
    "output": 0x20a0a0,
    "other": 0x808080,
}
order = list(colours)

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("evp_chip")
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(order)}

with open(dump_path) as dump:
    for line in dump:
        group, *coords = line.split()
        x0, y0, x1, y1 = (float(value) for value in coords)
        box = db.DBox(x0, y0, x1, y1)
        if group in ("die", "core"):
            top.shapes(layers[group]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)], 4.0))
        else:
            top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for group in order:
    props = lay.LayerPropertiesNode()
    props.source = f"{order.index(group) + 1}/0@1"
    props.fill_color = colours[group]
    props.frame_color = colours[group]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 800, 800)
