import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

guide_path = sys.argv[1]
image_path = sys.argv[2]
dbu = float(sys.argv[3]) if len(sys.argv) > 3 else 1000.0

# routing layers: direction, pitch in um and the share that global routing may use
layers = {
    "Metal2": ("vertical", 0.48, 0.35),
    "Metal3": ("horizontal", 0.42, 0.5),
    "Metal4": ("vertical", 0.48, 0.85),
    "Metal5": ("horizontal", 0.42, 0.85),
}

# guides per gcell and layer
boxes = []
with open(guide_path) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5 and fields[4] in layers:
            boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
if not boxes:
    sys.exit(f"congestion: no routing guides in {guide_path}")

# A guide of one gcell only reaches a pin or a via, so only guides that run along their layer's
# direction across gcells count as wires.
gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
demand = defaultdict(float)
for x0, y0, x1, y1, layer in boxes:
    length = x1 - x0 if layers[layer][0] == "horizontal" else y1 - y0
    if length <= gcell:
        continue
    for i in range(x0 // gcell, x1 // gcell):
        for j in range(y0 // gcell, y1 // gcell):
            demand[(i, j)] += 1.0

tracks = sum(gcell / dbu / pitch * share for _, pitch, share in layers.values())
levels = [(0.25, 0xd0e8ff), (0.5, 0x80c080), (0.75, 0xf0e040), (0.9, 0xf09020), (1.0, 0xe03020), (float("inf"), 0x800000)]

# one box a gcell, coloured by demand over the tracks that global routing may use
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
shapes = [top.shapes(layout.layer(index + 1, 0)) for index in range(len(levels))]
worst = 0.0
for (i, j), count in demand.items():
    ratio = count / tracks
    worst = max(worst, ratio)
    level = next(index for index, (limit, _) in enumerate(levels) if ratio <= limit)
    shapes[level].insert(db.Box(i * gcell, j * gcell, (i + 1) * gcell, (j + 1) * gcell))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for number, (_, colour) in enumerate(levels):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 800, 800)
print(f"congestion: {len(demand)} gcells of {gcell / dbu:.1f} um, worst wire demand {100 * worst:.0f}% of usable tracks")
