# ============================================================================
# route.tcl    Global route, antenna repair and detailed route
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 4_cts $repair_corners
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $out_dir/5_route_timing.rpt
set channel [open $report w]
puts $channel "Slack at global route, before repair (ns)"
report_slack_summary $channel func

# ----------------------------------------------------------------------------
# Timing repair on routed estimates
# ----------------------------------------------------------------------------
# Setup reads worse here than once extracted, and hold better, so hold gets
# a wider margin than after the tree. Both modes are repaired as there.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
read_mode shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin
read_mode func
estimate_parasitics -global_routing

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing

puts $channel ""
puts $channel "Slack at global route, after repair (ns)"
read_mode shift
estimate_parasitics -global_routing
report_slack_summary $channel shift
read_mode func
estimate_parasitics -global_routing
report_slack_summary $channel func
close $channel

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $out_dir/5_1_antennas.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $route_thread_count
detailed_route -output_drc $out_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Diodes added after detailed routing reroute their nets, one round at a time
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/5_route_antennas.rpt
set_thread_count $thread_count

if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}

report_design_area
save_checkpoint 5_1_route
