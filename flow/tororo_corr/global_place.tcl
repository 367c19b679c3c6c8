# ============================================================================
# global_place.tcl    Global placement and scan stitching of tororo_corr
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 2_3_pdn slow
read_mode func
set_dont_use $dont_use

set_routing_layers -signal [join $signal_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.3

set placement_args [list -density $place_density]
if {$timing_driven} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args
estimate_parasitics -placement

# The top's chains thread the partitions' chains.
source flow/tororo_corr/scan_stitch.tcl

report_design_area
save_checkpoint 3_1_gplace
