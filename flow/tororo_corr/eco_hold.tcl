# ============================================================================
# eco_hold.tcl    Last hold and capacitance repair on the resized top level
# ============================================================================

# The resizing stage only sizes cells up, and the sign-off of its database
# still read two hold misses at the fast corner and two stream nets over
# their drivers' 300 fF limit at the slow corner. This stage repairs them
# on that database's extraction, places only the new and resized cells,
# and routes again only the nets that they change.

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_4_size {slow fast}
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The hold margin covers the change from the resizing stage's extraction to
# sign-off's (hold at stray_count[27] moved by 7 ps between runs T6 and T8).
# The capacitance margin leaves 20% of each driver's limit. A margin of 35%
# buffered 43 nets near the partitions' pins, and the detailed router then
# stalled in its guide-tile pass.
set eco_hold_margin     0.04
set eco_cap_margin      20
set eco_thread_count    8

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Flat timing takes the port budgets from the register nearest the mean of
# every register of both levels, and this session from the top's own
# registers. On trial T24a's final database the flat reference lay
# 0.055 ns later at the fast corner, so scan_out[17] held by +0.049 ns here
# and missed flat timing by 0.006 ns. For the hold repair alone, every
# output's minimum delay, one value in each mode's SDC, is moved by
# port_flat_offset.
set port_flat_offset 0.06
proc tighten_output_hold {mode} {
    global design port_flat_offset
    set channel [open flow/sdc/${design}_$mode.sdc]
    set text [read $channel]
    close $channel
    set budgets {}
    foreach {line budget} [regexp -all -inline -line {^set_output_delay\s.*\s-min\s+(-?[0-9.]+)\s} $text] {
        lappend budgets $budget
    }
    set budgets [lsort -unique -real $budgets]
    if {[llength $budgets] != 1} {
        error "eco_hold: expected one minimum output delay in the $mode SDC, found [llength $budgets]"
    }
    set budget [expr {[lindex $budgets 0] - $port_flat_offset}]
    set_output_delay {*}[at_mean_arrival core_clk] -min $budget [all_outputs]
    puts "eco_hold: outputs' minimum delay [lindex $budgets 0] ns taken as $budget ns for the hold repair in $mode"
}

# The extraction comes from a session of its own, since extracting drops
# the router's patches from the open database. The placement estimate lies
# under it, so that the nets the repair makes are timed with wire.
proc read_timing {mode} {
    read_mode $mode
    estimate_parasitics -placement
    read_parasitics 5_4_size {slow fast}
}

set report $out_dir/5_5_hold.rpt
set channel [open $report w]
puts $channel "Slack on the resized top level, extracted, before the hold repair (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------
# A net's signature lists its pins with their cells' masters and places. A
# net whose signature changes, or that is new, loses its wires.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]
set cells_before [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repairing marks nets for the global router, which needs its own state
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

# The repair times the nets it makes from placement, and an sg13g2_buf_1
# that it added for fanout came to drive 0.29 pF once routed (setup
# -0.155 ns at sign-off, run T10). Its buffers are sg13g2_buf_2 and up.
set_dont_use sg13g2_buf_1
# Both modes, since scan_en's tree is a constant net in func
# (flow/tororo_corr/eco.tcl).
read_timing shift
repair_design -cap_margin $eco_cap_margin
read_timing func
repair_design -cap_margin $eco_cap_margin
source flow/tororo_corr/hold_points.tcl
set port_nets [branching_port_nets]
set_dont_touch $port_nets
tighten_output_hold func
repair_timing -hold -hold_margin $eco_hold_margin
read_timing shift
tighten_output_hold shift
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $port_nets
read_timing func
puts $channel ""
puts $channel "Slack after the repair, new nets estimated from placement (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# Only new and resized cells move in legalisation.
set locked {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr moved
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
set cells_after [llength [$block getInsts]]

# The global router routes the new and changed nets here. Wires are
# destroyed only after it ends: a net whose wire is destroyed before is
# marked for it, and routed again in full with the others' usage in place
# (two stream nets went round the band and came to drive 1.5 pF).
global_route -end_incremental -congestion_report_file $out_dir/5_5_hold_congestion.rpt

# Only changed and new nets lose their wires. Routing again every net at a
# partition pin or a die port as well, as the resizing stage does, stalled
# the detailed router in the partitions' pin strips (90 shorts and spacing
# violations left in its guide-tile pass for over 20 minutes), and keeping
# their wires read back without error.
set after [net_signatures]
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "hold: [expr {$cells_after - $cells_before}] cells added, $moved placed anew, $changed nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $eco_thread_count
set route_args [list -output_drc $out_dir/5_5_hold_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
detailed_route {*}$route_args
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
    if {![check_antennas -report_file $out_dir/5_5_hold_antennas.rpt]} {
        break
    }
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin -diode_only
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/5_5_hold_antennas.rpt
set_thread_count $thread_count
clear_obstructions

if {![design_is_routed -verbose]} {
    error "hold: nets are left unrouted"
}

puts $channel ""
puts $channel "Cells added: [expr {$cells_after - $cells_before}]"
puts $channel "Cells placed anew: $moved"
puts $channel "Nets changed and routed again: $changed"
close $channel

global_connect
report_design_area
save_checkpoint 5_5_hold
