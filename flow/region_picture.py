# Close-up of the cells an ECO added
# Usage: klayout -zz -rd gds=GDS -rd def=DEF -rd prefix=eco1_ -rd png=PNG -r flow/region_picture.py
import os
import re
import sys

import pya


# Stop with a message and status 1, since klayout returns 0 for sys.exit("text")
def fail(message):
    print(f"region_picture: {message}", file=sys.stderr)
    sys.exit(1)


settings = globals()
for name in ("gds", "def", "prefix", "png"):
    if name not in settings:
        fail(f"pass -rd {name}=VALUE")
for path in (settings["gds"], settings["def"]):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
properties = os.path.join(os.environ.get("PLATFORM_DIR", ""), "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"{properties} does not exist")

# Find the placed cells of the prefix in the DEF
units = None
points = []
placed = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
with open(settings["def"]) as handle:
    for line in handle:
        if units is None:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        match = placed.match(line)
        if match and match.group(1).startswith(settings["prefix"]):
            points.append((int(match.group(2)), int(match.group(3))))
if units is None:
    fail(f"{settings['def']} has no UNITS line")
if not points:
    fail(f"{settings['def']} has no placed cell named {settings['prefix']}*")

# Frame the cells with a margin
margin = 15.0
left = min(x for x, _ in points) / units - margin
right = max(x for x, _ in points) / units + margin
bottom = min(y for _, y in points) / units - margin
top = max(y for _, y in points) / units + margin
print(f"region_picture: {len(points)} cells in {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(settings["gds"], True)
view.load_layer_props(properties)
view.max_hier()

# Show the devices and Metal1 only, and frame each new cell
kept_layers = {1, 5, 8}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in kept_layers
    view.set_layer_properties(layers, node)
    layers.next()
markers = []
for x, y in points:
    marker = pya.Marker(view)
    marker.set(pya.DBox(x / units, y / units, x / units + 2.0, y / units + 3.78))
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.line_width = 2
    markers.append(marker)
view.zoom_box(pya.DBox(left, bottom, right, top))
width = 1600
height = max(200, int(width * (top - bottom) / (right - left)))
view.save_image(settings["png"], width, min(height, 1600))
print(f"region_picture: wrote {settings['png']}")
