# ============================================================================
# eco_size.tcl    Resizing on the routed top level, extracted
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_3_eco {slow fast}
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set eco_size_margin     0.10
set eco_thread_count    8

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The extraction comes from a session of its own, since extracting drops
# the router's patches from the open database.

proc read_timing {mode} {
    read_mode $mode
    estimate_parasitics -placement
    read_parasitics 5_3_eco {slow fast}
}

set report $out_dir/5_4_size.rpt
set channel [open $report w]
puts $channel "Slack on the repaired top level, extracted, before resizing (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# ----------------------------------------------------------------------------
# Resizing
# ----------------------------------------------------------------------------
# The last setup misses sit behind a weak repair buffer whose routed net
# spans 640 um of the band. Only cells are resized here: a new cell would
# need a global route, and both ways of routing part of the top again
# failed (see the repair stage).
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Resizing marks nets for the global router, which needs its own state
# first (a session without it crashed in GRouteDbCbk).
# Metal3 and Metal5 underated, as in the reroute of the repair stage
# (flow/tororo_corr/eco.tcl), whose routing this stage reads.
foreach {layer adjustment} $route_adjustments {
    if {$layer in {Metal3 Metal5}} {
        set adjustment 0.0
    }
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/tororo_corr/obstructions.tcl
route_obstructions
global_route -start_incremental
read_timing func
repair_timing -setup -setup_margin $eco_size_margin -sequence "sizeup" -repair_tns 100

set resized {}
foreach inst [$block getInsts] {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "size: [llength $resized] cells resized"

# Only the resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Only the resized cells' nets are routed again, on their guides. Routing
# every net at a partition pin or a die port again as well stalled the
# detailed router in the partitions' pin strips (79 violations left in its
# guide-tile pass for over 30 minutes), and keeping their wires read back
# without error.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set reroute 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $resized} {
            set reroute 1
        }
    }
    if {$reroute} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "size: $rerouted nets routed again"

set_thread_count $eco_thread_count
detailed_route -output_drc $out_dir/5_4_size_drc.rpt -verbose 1 -droute_end_iter $route_iterations
check_antennas -report_file $out_dir/5_4_size_antennas.rpt
set_thread_count $thread_count
clear_obstructions

if {![design_is_routed -verbose]} {
    error "size: nets are left unrouted"
}

puts $channel ""
puts $channel "Cells resized: [llength $resized]"
puts $channel "Nets routed again: $rerouted"
close $channel

global_connect
report_design_area
save_checkpoint 5_4_size
