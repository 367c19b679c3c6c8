# ============================================================================
# global_route.tcl    Partition diodes, global route and antennas
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 4_cts {slow fast}
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Diodes at the partitions
# ----------------------------------------------------------------------------
source flow/tororo_corr/antenna_guard.tcl
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Edge margins
# ----------------------------------------------------------------------------
# Top signals stay in the band and the channels. Without these blockages
# the router takes nets that do not fit beside the necks around the
# partitions through the die's edge margins, millimetres out of their way.
set die      [$block getDieArea]
set boxes    {}
foreach {name placement} $partitions {
    dict set boxes $name [[$block findInst $name] getBBox]
}
set band_y0    [[dict get $boxes u_part2] yMax]
set band_y1    [[dict get $boxes u_part0] yMin]
set channel_x0 [[dict get $boxes u_part2] xMax]
set channel_x1 [[dict get $boxes u_part3] xMin]
set west_x     [[dict get $boxes u_part0] xMin]
set east_x     [[dict get $boxes u_part1] xMax]
set south_y    [[dict get $boxes u_part2] yMin]
set north_y    [[dict get $boxes u_part0] yMax]
set margins [list \
    [list [$die xMin] [$die yMin] $west_x $band_y0] \
    [list [$die xMin] $band_y1 $west_x [$die yMax]] \
    [list $east_x [$die yMin] [$die xMax] $band_y0] \
    [list $east_x $band_y1 [$die xMax] [$die yMax]] \
    [list $west_x [$die yMin] $channel_x0 $south_y] \
    [list $channel_x1 [$die yMin] $east_x $south_y] \
    [list $west_x $north_y $channel_x0 [$die yMax]] \
    [list $channel_x1 $north_y $east_x [$die yMax]]]
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 ||
        [$layer getRoutingLevel] > [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]} {
        continue
    }
    foreach margin $margins {
        odb::dbObstruction_create $block $layer {*}$margin
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 carries the cells' pin access and fills first, so it is derated
# most. The stage stops on any overflow.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $out_dir/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $out_dir/5_1_grt_antennas.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set report $out_dir/5_1_grt_timing.rpt
set channel [open $report w]
puts $channel "Functional mode, global route parasitics"
close $channel
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
save_checkpoint 5_1_grt
