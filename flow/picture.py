#!/usr/bin/env python3
"""Layout picture of the placed design."""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: picture.py SHAPES PNG")
shapes, png = sys.argv[1:]

# Draw each kind of shape on a layer of its own
styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "cell": (0x7090D0, 0),
    "memory": (0x30A050, 0),
    "Metal5": (0x60C080, 0),
    "TopMetal1": (0xD09030, 0),
    "pin": (0xD02020, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("baarn_rtt")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(styles, 1)}
count = 0
try:
    lines = open(shapes).read().splitlines()
except OSError as error:
    sys.exit(f"picture: {error}")
for line in lines:
    kind, *numbers = line.split()
    if kind not in layers or len(numbers) != 4:
        sys.exit(f"picture: cannot read '{line}'")
    top.shapes(layers[kind]).insert(db.Box(*map(int, numbers)))
    count += 1

# Render with the die filling the frame
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
for kind, (color, hollow) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[kind]}/0@{index + 1}"
    props.source_layer_index = layers[kind]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if hollow else 0
    props.width = 1 if hollow else 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 2400, 640)
print(f"picture: {count} shapes drawn into {png}")
