# Layout picture of a GDS
# Usage: klayout -zz -rd gds=build/flow/final.gds -rd png=build/flow/final.png [-rd width=3200] -r flow/layout_picture.py
import os
import sys

import pya


# Stop with a message and status 1, since klayout returns 0 for sys.exit("text")
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)

settings = globals()
for name in ("gds", "png"):
    if name not in settings:
        fail(f"pass -rd {name}=PATH")
gds_path = settings["gds"]
png_path = settings["png"]
if not os.path.isfile(gds_path):
    fail(f"{gds_path} does not exist")
properties = os.path.join(os.environ.get("PLATFORM_DIR", ""), "sg13g2.lyp")
if not os.path.isfile(properties):
    fail(f"{properties} does not exist")

# Draw the whole tree in the kit's colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
width = int(settings.get("width", 3200))
view.save_image(png_path, width, width // 4)
print(f"layout_picture: wrote {png_path}")
