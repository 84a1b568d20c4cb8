# GDS of baarn_rtt from its DEF
# Usage: DESIGN_DEF=build/flow/final.def DESIGN_GDS=build/flow/final.gds klayout -zz -r flow/stream.py
import os
import sys

import pya


# Stop with a message and status 1, since klayout returns 0 for sys.exit("text")
def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)

TOP = "baarn_rtt"


def need(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def existing(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return os.path.abspath(path)


platform = need("PLATFORM_DIR")
kit = os.path.join(need("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
sram = need("SRAM_DIR")
def_path = existing(need("DESIGN_DEF"))
gds_path = need("DESIGN_GDS")
memories = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Name every LEF by its full path
# The technology file's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning.
lefs = [existing(os.path.join(platform, "lef", name)) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")]
lefs += [existing(os.path.join(sram, "lef", name + ".lef")) for name in memories]
tech = pya.Technology()
tech.load(existing(os.path.join(platform, "sg13g2.lyt")))
options = tech.load_layout_options
options.lefdef_config.map_file = existing(os.path.join(platform, "sg13g2.map"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(TOP)
if top is None:
    fail(f"{def_path} has no cell {TOP}")
print(f"stream: read {def_path} into {layout.cells()} cells")

# Empty the cell abstracts and read the kit's layouts into them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
sources = [existing(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))]
sources += [existing(os.path.join(sram, "gds", name + ".gds")) for name in memories]
for path in sources:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep only the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(TOP).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[:5]}")
orphans = [cell.name for cell in result.top_cells() if cell.name != TOP]
if orphans:
    fail(f"cells outside {TOP}: {orphans[:5]}")

result.write(gds_path)
print(f"stream: wrote {gds_path}, {result.cells()} cells")
