# ============================================================================
# eco_incremental.tcl    Last timing repair on the routed database
# ============================================================================

# The repair in eco.tcl reroutes the whole block, and the new wires take
# back some of what it gained. This stage repairs on the extracted
# parasitics of that routed database and reroutes only the nets whose pins
# were added, resized or moved, so the rest of the wiring, and its timing,
# stays as extracted.

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_route $repair_corners
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# Port loads set by the SDC are timed wrongly until the parasitics are read
# again, so each mode reads them after its SDC. The placement estimate goes
# first and the extraction over it: without an estimate the resizer times
# the nets it makes with no wire at all, and one of its fanout buffers then
# drove 0.25 pF with a slew of 1.6 ns once routed.
proc read_timing {mode} {
    global repair_corners
    read_mode $mode
    estimate_parasitics -placement
    read_parasitics 5_route $repair_corners
}

set report $out_dir/5_3_eco.rpt
set channel [open $report w]
puts $channel "Slack on the routed database, extracted, before the last repair (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------
# A net's signature lists its pins with their cells' masters and places. A
# net whose signature changes, or that is new, loses its wires and is
# routed again; every other net keeps its routing.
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
# Nets that the repair changes are estimated from the incremental global
# route; the others keep their extracted parasitics.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

read_timing func
report_worst_slack -max
repair_design -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
read_timing shift
repair_timing -hold -hold_margin $eco_hold_margin
# scan_en's tree to every scan flop and clock gate was last repaired on
# placement estimates. Routed, one of its buffers drove 340 fF against the
# limit of 300 at sign-off (run P16): the shift reading above still carried
# the functional mode's case analysis, which read_mode now undoes
# (flow/scripts/load.tcl). The case is lifted here as well, as it was
# before that fix.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin 20
read_timing func

# Only new and resized cells move in legalisation.
set cells_after [llength [$block getInsts]]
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

set after [net_signatures]
set changed 0
foreach {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "eco: [expr {$cells_after - $cells_before}] cells added, $moved placed anew, $changed nets routed again"

global_route -end_incremental -congestion_report_file $out_dir/5_3_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $route_thread_count
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/5_3_eco_antennas.rpt
set_thread_count $thread_count

if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
puts $channel ""
puts $channel "Cells added by the repair: [expr {$cells_after - $cells_before}]"
puts $channel "Nets routed again: $changed"
close $channel

global_connect
report_design_area
save_checkpoint 5_3_eco
