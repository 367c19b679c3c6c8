# ============================================================================
# floorplan.tcl    Netlist to floorplan with macros and pins
# ============================================================================

source flow/scripts/load.tcl

read_lefs
read_libs slow
read_verilog $out_dir/1_synth.v
link_design [dict get $spec top]
read_mode func
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
# One tie cell a pin, then ABC's buffers out: repair_design rebuffers after
# placement with real distances.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
remove_buffers

# ----------------------------------------------------------------------------
# Outline, macros and rows
# ----------------------------------------------------------------------------
source flow/$design/floorplan.tcl

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The platform's Metal1 to Metal5 tracks miss the cells' grid of 0.48 um
# sites and 3.78 um rows, so those layers get 0.48 um in x and 0.42 um in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/$design/pins.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
check_setup
save_checkpoint 2_1_floorplan
