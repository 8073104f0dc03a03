import sys

import klayout.db as db
import klayout.lay as lay

gds_path = sys.argv[1]
image_path = sys.argv[2]

# drawn layers of the kit, lowest first, so that the top metals stay visible
layers = [
    ("Activ", 1, 0x404040),
    ("Metal1", 8, 0x6080c0),
    ("Metal2", 10, 0xc06060),
    ("Metal3", 30, 0x60a060),
    ("Metal4", 50, 0xc0a040),
    ("Metal5", 67, 0xa060c0),
    ("TopMetal1", 126, 0x40b0b0),
    ("TopMetal2", 134, 0xd08040),
]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    sys.exit(f"routed picture: no single top cell in {gds_path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for name, number, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 800, 800)
print(f"routed picture: {top.name} from {gds_path}")
