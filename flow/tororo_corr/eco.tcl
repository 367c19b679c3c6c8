# ============================================================================
# eco.tcl    Clock centring and repair on the routed top level
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_2_route {slow fast}
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set eco_slew_margin     30
set eco_setup_margin    0.05
# The hold margin is the last hold stage's (flow/tororo_corr/eco_hold.tcl),
# with which run T14 read +0.038 ns of hold at sign-off. At 0.05 ns this
# stage also buffered dozens of the merge's capture registers, whose dump
# bits already held by 0.04 to 0.05 ns, beside the east partitions' pins in
# the band's full column, and the detailed router then worked there on
# about one thread for hours (trial T16b: 116 hold buffers, 278 nets
# routed again, 394 violations after 5 passes). At 0.04 ns the same
# database took 42 hold buffers, and the router reached no violations in
# 5 passes (trial T16d).
set eco_hold_margin     0.04
set eco_thread_count    8

# clock_flat_offset is how much later flat timing reads the insertion
# through both levels than the partition's slow view. With views written
# on an ideal clk edge it was +0.043 to +0.047 ns (run T4). The views are
# now written with the taps' 0.18 ns transition at clk (flow/scripts/
# abstract.tcl), and run T13 read the partition registers' latency at
# 1.676 to 2.305 ns flat against 1.720 to 2.349 ns by the view: the flat
# range lies 0.044 ns earlier. T13 still aimed 0.045 ns low and came out
# 0.043 ns under the window. The candidates have the common stages' pins,
# A and X.
set clock_flat_offset   -0.044
set clock_centre_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
                         sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The extraction comes from a session of its own (flow/scripts/extract.tcl),
# since extracting drops the router's patches from the open database, and
# this stage keeps the routing of every net that it does not change. The
# placement estimate goes first and the extraction over it, so that the
# nets the repair makes are estimated and every other net is timed as
# extracted.
proc read_timing {mode} {
    read_mode $mode
    estimate_parasitics -placement
    read_parasitics 5_2_route {slow fast}
}

# Repairing marks nets for the global router, which needs its own state
# first (a session without it crashed in GRouteDbCbk). Metal3 and Metal5
# are underated in the band (see Global route below).
foreach {layer adjustment} $route_adjustments {
    if {$layer in {Metal3 Metal5}} {
        set adjustment 0.0
    }
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/tororo_corr/obstructions.tcl
route_obstructions
global_route -start_incremental

set report $out_dir/5_3_eco.rpt
# Named apart from the channel that clock_measure.tcl opens and closes at
# the global level when it reads the partition's mean register latency.
set report_channel [open $report w]
puts $report_channel "Slack on the routed top level, extracted, before repair (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $report_channel $mode
}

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
# Clock centring
# ----------------------------------------------------------------------------
# The tree was balanced on placement estimates, and the extracted tree
# runs earlier. The common stages between clk and the trunk are resized,
# one at a time and without new wires, so that the middle of the
# insertion range through both levels comes closest to the window's
# middle. Flat timing through the partitions' netlists reads the range
# later than their views do, by clock_flat_offset, so the views are aimed
# that much lower.
read_timing func
source flow/tororo_corr/clock_measure.tcl

proc insertion_middle {} {
    global part_latency_min part_latency_max
    set parts [part_arrivals]
    set tops  [top_arrivals]
    set earliest [expr {min([tcl::mathfunc::min {*}$tops], [tcl::mathfunc::min {*}$parts] + $part_latency_min)}]
    set latest   [expr {max([tcl::mathfunc::max {*}$tops], [tcl::mathfunc::max {*}$parts] + $part_latency_max)}]
    return [expr {($earliest + $latest) / 2}]
}

nominal
insertion_report $out_dir/5_3_eco_clock_before.rpt
set target [expr {([lindex $clock_window 0] + [lindex $clock_window 1]) / 2 - $clock_flat_offset}]

set common {}
set iterm [[$block findInst clock_trunk_0] findITerm A]
while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        break
    }
    set inst [$driver getInst]
    lappend common $inst
    set iterm [$inst findITerm A]
}

set database [ord::get_db]
for {set pass 0} {$pass < 2} {incr pass} {
    set best_error [expr {abs([insertion_middle] - $target)}]
    set best {}
    foreach inst $common {
        set original [$inst getMaster]
        foreach name $clock_centre_cells {
            set master [$database findMaster $name]
            if {$master eq $original} {
                continue
            }
            $inst swapMaster $master
            set error [expr {abs([insertion_middle] - $target)}]
            if {$error < $best_error - 0.002} {
                set best_error $error
                set best [list $inst $master]
            }
            $inst swapMaster $original
        }
    }
    if {![llength $best]} {
        break
    }
    lassign $best inst master
    puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    $inst setPlacementStatus PLACED
}
puts [format "eco: insertion centred at %.3f ns against %.3f by the views" [insertion_middle] $target]
insertion_report $out_dir/5_3_eco_clock.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held at 0 by case analysis in func, so its buffer tree is a
# constant net there and repair_design passes over it; in shift it is
# timed and checked. In run T13 a fanout buffer of that tree came to drive
# 331 fF in shift at sign-off, repaired in no stage. Both modes are
# repaired, shift first.
# The repair times the nets it makes from placement, and no global route
# after it reads them again, so its buffers are sg13g2_buf_2 and up: an
# sg13g2_buf_1 that a repair added for fanout came to drive 0.29 pF once
# routed (run T10).
set_dont_use sg13g2_buf_1
read_timing shift
repair_design -slew_margin $eco_slew_margin -cap_margin 20
read_timing func
repair_design -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
source flow/tororo_corr/hold_points.tcl
set port_nets [branching_port_nets]
set_dont_touch $port_nets
repair_timing -hold -hold_margin $eco_hold_margin
read_timing shift
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch $port_nets
read_timing func

# Only new and resized cells move in legalisation.
proc legalise_new {} {
    global masters
    set locked {}
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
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
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $moved
}
set cells_after [llength [$block getInsts]]
set moved [legalise_new]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Only the new and changed nets are routed again; every other net keeps the
# detailed routing of the route stage. Run T16 routed the whole top again
# here, with Metal3 and Metal5 underated: the band's east column, where 873
# nets cross x = 2110 um on those two layers (flow/diag/band_crossings.py),
# ended 21 global-route cells one track over, and the detailed router left
# 5 violations after 30 passes and was still in its antenna rounds after
# 3 h 50 min. The underating stays for the few nets routed here, since the
# first route fills the band at the stock adjustments.
#
# The global router routes the new and changed nets. Wires are destroyed
# only after it ends: a net whose wire is destroyed before is marked for
# it and routed again in full with the others' usage in place.
global_route -end_incremental -congestion_report_file $out_dir/5_3_eco_congestion.rpt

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
puts "eco: [expr {$cells_after - $cells_before}] cells added, $moved placed anew, $changed nets routed again"
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $eco_thread_count
set route_args [list -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
detailed_route {*}$route_args
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
    if {![check_antennas -report_file $out_dir/5_3_eco_antennas.rpt]} {
        break
    }
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin -diode_only
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/5_3_eco_antennas.rpt
set_thread_count $thread_count

if {![design_is_routed -verbose]} {
    error "eco: nets are left unrouted"
}
clear_obstructions

puts $report_channel ""
puts $report_channel "Cells added: [expr {$cells_after - $cells_before}]"
puts $report_channel "Cells placed anew: $moved"
puts $report_channel "Nets changed and routed again: $changed"
close $report_channel

global_connect
report_design_area
save_checkpoint 5_3_eco
