# ============================================================================
# merge_gds.py
# Final DEF streamed to GDS with the kit's layouts
# ============================================================================

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_cells = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", cell + ".lef") for cell in sram_cells]

gds_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
] + [os.path.join(kit_dir, "sg13g2_sram", "gds", cell + ".gds") for cell in sram_cells]

# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The platform's technology names its LEF and map files relative to the
# DEF's folder, so every path is given here in full.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

cell_layouts = []
for path in gds_files:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts
options.lefdef_config = lefdef

# ----------------------------------------------------------------------------
# Merge and write
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The SRAM layouts hold a few bit-cell frames that are empty by design.
empty_by_design = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_\w+?(\$\d+)?$")

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if empty_by_design.match(cell.name):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print("wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
