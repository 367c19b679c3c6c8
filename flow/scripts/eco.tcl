# ============================================================================
# eco.tcl    Timing repair on extracted parasitics and reroute
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_1_route $repair_corners
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# Port loads set by the SDC are timed wrongly until the parasitics are read
# again, so each mode reads them after its SDC.
proc read_timing {mode} {
    global repair_corners
    read_mode $mode
    read_parasitics 5_1_route $repair_corners
}

set report $out_dir/5_route_eco.rpt
set channel [open $report w]
puts $channel "Slack on the routed database, extracted, before repair (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold at the fast corner read up to 0.15 ns better at global route than
# once extracted, so the last repair works on the extracted parasitics, as
# sign-off reads them. The placement is routed again afterwards, so every
# signal wire and guide goes first. Without guides the resizer estimates
# the nets it changes from placement, where the router's stale state
# crashed it.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
}
estimate_parasitics -placement
read_timing func

# Slew and capacitance keep a fifth in hand, since the reroute lengthens
# some nets again.
set cells [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
read_timing shift
repair_timing -hold -hold_margin $eco_hold_margin
read_timing func
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/5_route_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $route_thread_count
detailed_route -output_drc $out_dir/5_route_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/5_route_eco_drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/5_route_antennas.rpt
set_thread_count $thread_count

if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
puts $channel ""
puts $channel "Cells added by the repair: [expr {[llength [$block getInsts]] - $cells}]"
close $channel

global_connect
report_design_area
save_checkpoint 5_route
