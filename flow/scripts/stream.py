# ============================================================================
# stream.py    Final DEF and cell layouts merged into GDS
# ============================================================================

import os
import re
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1], sys.argv[2], sys.argv[3]
lef_files = [path for path in sys.argv[4:] if path.endswith(".lef")]
cell_files = [path for path in sys.argv[4:] if path.endswith(".gds")]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# The platform's .lyt finds LEF files relative to the DEF's folder, and a
# DEF streamed from elsewhere loses its vias with a warning only. The LEF
# files are therefore named here by absolute path.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells other than the top and the vias are emptied and filled from the
# cell layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The SRAM layouts hold empty placeholder cells of their own bit kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                         r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"Wrote {gds_file}: {sum(1 for _ in merged.each_cell())} cells")
