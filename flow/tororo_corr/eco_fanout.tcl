# ============================================================================
# eco_fanout.tcl    Fanout repair of the tree's buffers on the routed top level
# ============================================================================

# The tree builder gave one buffer of the tree below the tap
# clock_east_4_3_flops sixteen buffers to drive, where the Liberty allows
# eight (sign-off's electrical check, run T17; the tree stage's own report
# shows it from run T16 on). The repairs after the tree leave clock nets
# alone, so this stage splits each driver over its fanout limit: a copy of
# the driver, fed from the same input, takes the loads on one side of it.
# Only the new cell is placed, and only the nets that it changes are routed
# again, as in the hold stage.

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_5_hold {slow fast}
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]
set eco_thread_count 8

# Antenna diodes count as capacitance and not as fanout, as in sign-off.
proc fanout_loads {net} {
    global antenna_cell
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc read_timing {mode} {
    read_mode $mode
    estimate_parasitics -placement
    read_parasitics 5_5_hold {slow fast}
}

# ----------------------------------------------------------------------------
# Drivers over their limit
# ----------------------------------------------------------------------------
# The limit is the Liberty's, as STA reports it for each driver pin.
read_timing func
set report $out_dir/5_6_fanout.rpt
set channel [open $report w]
puts $channel "Slack before the fanout repair, extracted (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}
read_timing func

set violators [file tempfile violators_file]
close $violators
tee -quiet -file $violators_file {report_check_types -max_fanout -violators}
set channel_in [open $violators_file]
set text [read $channel_in]
close $channel_in
file delete $violators_file
set over {}
set diode_only {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> inst_name pin_name limit fanout slack]} {
        continue
    }
    # The database keeps a bracket inside a name escaped, and STA prints it bare
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "fanout: no instance $inst_name in the database"
    }
    set driver [$inst findITerm $pin_name]
    set net [$driver getNet]
    set loads [fanout_loads $net]
    if {[llength $loads] <= $limit} {
        lappend diode_only "$inst_name/$pin_name $fanout ([llength $loads] without diodes)"
        continue
    }
    lappend over [list $net $driver [expr {int($limit)}] $loads]
}
puts "fanout: [llength $over] drivers over their limit"
puts $channel ""
puts $channel "Drivers over their fanout limit: [llength $over]"
puts $channel "Drivers over it only by their antenna diodes, left as they are: [llength $diode_only]"
foreach line $diode_only {
    puts $channel "  $line"
}

# Repairing marks nets for the global router, which needs its own state
# first; Metal3 and Metal5 underated as in the other routed stages.
foreach {layer adjustment} $route_adjustments {
    if {$layer in {Metal3 Metal5}} {
        set adjustment 0.0
    }
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/tororo_corr/obstructions.tcl
route_obstructions
global_route -start_incremental
set changed_nets {}
set new_insts {}
set database [ord::get_db]
foreach entry $over {
    lassign $entry net driver limit loads
    set inst [$driver getInst]
    set master [$inst getMaster]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    puts $channel "  [$inst getName] ([$master getName]) drives [llength $loads], limit $limit: split in $groups"
    # Loads sorted along the longer side of their spread, cut into groups of
    # equal size; the first group stays with the driver.
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
    lappend changed_nets $net
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend changed_nets [$iterm getNet]
        }
    }
    for {set group 1} {$group < $groups} {incr group} {
        set name "[$inst getName]_split$group"
        set copy [odb::dbInst_create $block $master $name]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setOrient [$inst getOrient]
        $copy setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block "[$net getName]_split$group"]
        $new_net setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $new_net setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set copy_iterm [$copy findITerm [$mterm getName]]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                $copy_iterm connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                $copy_iterm connect $new_net
            }
        }
        foreach iterm [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            $iterm disconnect
            $iterm connect $new_net
        }
        lappend changed_nets $new_net
        lappend new_insts $copy
        puts $channel "    $name drives [llength [fanout_loads $new_net]], [$inst getName] keeps [llength [fanout_loads $net]]"
    }
}
global_connect

# Only the new cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $out_dir/5_6_fanout_congestion.rpt

set changed 0
foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "fanout: [llength $new_insts] cells added, $changed nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $eco_thread_count
set route_args [list -output_drc $out_dir/5_6_fanout_drc.rpt -verbose 1 -droute_end_iter $route_iterations]
detailed_route {*}$route_args
for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
    if {![check_antennas -report_file $out_dir/5_6_fanout_antennas.rpt]} {
        break
    }
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin -diode_only
    detailed_route {*}$route_args
}
check_antennas -report_file $out_dir/5_6_fanout_antennas.rpt
set_thread_count $thread_count
clear_obstructions

if {![design_is_routed -verbose]} {
    error "fanout: nets are left unrouted"
}

puts $channel ""
puts $channel "Cells added: [llength $new_insts]"
puts $channel "Nets routed again: $changed"
puts $channel ""
puts $channel "Slack after the fanout repair, new nets estimated from placement (ns)"
foreach mode {shift func} {
    read_mode $mode
    estimate_parasitics -placement
    read_parasitics 5_5_hold {slow fast}
    report_slack_summary $channel $mode
}
close $channel

global_connect
report_design_area
save_checkpoint 5_6_fanout
