# ============================================================================
# gds.py    Assembled GDS of tororo_corr
# ============================================================================

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
stream_files = sys.argv[3:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
top = "tororo_corr"

# ----------------------------------------------------------------------------
# DEF with the LEF cells as empty shells
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.abspath("build/corr_part/corr_part.lef"),
]

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
shells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        shells.add(cell.name)

# ----------------------------------------------------------------------------
# Partition, SRAM and cell layouts
# ----------------------------------------------------------------------------
# A cell read again replaces the shell or the earlier copy, so the kit's
# cells inside the partition's GDS appear once.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in stream_files:
    print(f"gds: {stream}")
    layout.read(stream, merge)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
assembled = db.Layout()
assembled.dbu = layout.dbu
assembled.create_cell(top).copy_tree(layout.cell(top))

# Some of the kit's SRAM leaf cells are empty in its own GDS, so only the
# cells that the DEF placed are held to having a layout.
errors = 0
for cell in assembled.each_cell():
    if cell.is_empty() and cell.name in shells:
        print(f"gds: error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

assembled.write(gds_file)
print(f"gds: {gds_file} with {assembled.cells()} cells")
