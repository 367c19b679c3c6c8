# ============================================================================
# global_place.tcl    Global placement and scan stitching of tororo_corr
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 2_3_pdn slow
read_mode func
set_dont_use $dont_use

set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Routability drives the placement too, because the middle of the band is
# where the partitions' buses cross it.
set placement_args [list -density $place_density -routability_driven]
if {$timing_driven} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args
estimate_parasitics -placement

# The top's chains thread the partitions' chains.
source flow/tororo_corr/scan_stitch.tcl

report_design_area
save_checkpoint 3_1_gplace
