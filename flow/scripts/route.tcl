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
# ----------------------------------------------------------------------------
# Pin strip
# ----------------------------------------------------------------------------
# The top reaches every pin from the die edge. With the pin diodes in the
# neck, the router ran Metal5 along the edge below the pins' outer ends and
# dropped Metal4 stubs beside them, so the horizontal layers are blocked
# there. Blocking the vertical layers between the pins as well overflowed
# the neck's bottom row at global route.
if {[info exists pin_strip]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set depth [expr {round($pin_strip * $dbu)}]
    set strips 0
    foreach layer_name $pin_strip_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set gap   [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set edges {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer_name && [$box yMin] <= [$die yMin]} {
                        lappend edges [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
                    }
                }
            }
        }
        set x [$die xMin]
        foreach edge [lsort -integer -index 0 $edges] {
            lassign $edge left right
            if {$left > $x} {
                odb::dbObstruction_create $block $layer $x [$die yMin] $left [expr {[$die yMin] + $depth}]
                incr strips
            }
            set x [expr {max($x, $right)}]
        }
        odb::dbObstruction_create $block $layer $x [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]
        incr strips
    }
    puts "pin strip: $strips blockages, $pin_strip um deep along the bottom edge"
}

global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $out_dir/5_route_timing.rpt
set channel [open $report w]
puts $channel "Slack at global route (ns)"
foreach mode {shift func} {
    read_mode $mode
    estimate_parasitics -global_routing
    report_slack_summary $channel $mode
}
close $channel

# Timing is repaired once the routed database is extracted, since hold at
# the fast corner read up to 0.15 ns better here, and hold buffers added at
# this stage crowded the neck's pins into overflow.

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
