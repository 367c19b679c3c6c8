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

# ----------------------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------------------
# The repairs of the earlier stages time the nets that they change from
# placement, so they see neither the routed wire nor the diodes that the
# detailed route's antenna rounds add. In run T21, fanout5845, a buffer of
# scan_en's tree, drove 312 fF at sign-off against the 300 fF of
# sg13g2_buf_1, in shift at the slow corner: 1,100 um of routed wire and 32
# diodes (this stage's extraction read 0.31 pF as well). Here every driver
# over its limit with extracted parasitics, in either mode, takes the next
# drive of its cell family (sg13g2_buf_1 to sg13g2_buf_2 doubles the
# limit), until none is over. The net is over its limit only in shift, where
# scan_en is free (see read_mode in flow/scripts/load.tcl). A driver with no
# stronger cell stops the stage.
proc capacitance_violators {} {
    set file [file tempfile name]
    close $file
    tee -quiet -file $name {report_check_types -max_capacitance -violators}
    set channel [open $name]
    set text [read $channel]
    close $channel
    file delete $name
    set violators {}
    set section 0
    foreach line [split $text \n] {
        if {[regexp {^max capacitance} $line]} {
            set section 1
            continue
        }
        if {!$section || [regexp {^\s*$|^Pin\s|^-+$} $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> inst pin limit cap slack]} {
            error "size: unparsed capacitance line '$line'"
        }
        lappend violators [list $inst $pin $limit $cap]
    }
    return $violators
}

proc stronger_master {master} {
    global dont_use
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
        return NULL
    }
    set best NULL
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp {^(.*)_([0-9]+)$} $name -> candidate_family candidate_drive]
                || $candidate_family ne $family || $candidate_drive <= $drive} {
                continue
            }
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred && ($best eq "NULL" || $candidate_drive < $best_drive)} {
                set best $candidate
                set best_drive $candidate_drive
            }
        }
    }
    return $best
}

puts $channel ""
puts $channel "Drivers over their capacitance limit, extracted (pF)"
set upsized 0
foreach mode {shift func} {
    read_timing $mode
    for {set round 1} {$round <= 3} {incr round} {
        set violators [capacitance_violators]
        if {![llength $violators]} {
            break
        }
        foreach entry $violators {
            lassign $entry inst_name pin_name limit cap
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "size: no instance $inst_name in the database"
            }
            set master [$inst getMaster]
            set stronger [stronger_master $master]
            if {$stronger eq "NULL"} {
                error "size: $inst_name/$pin_name drives $cap pF against $limit and [$master getName] has no stronger cell"
            }
            $inst swapMaster $stronger
            incr upsized
            puts $channel "  $mode: $inst_name/$pin_name $cap against $limit, [$master getName] to [$stronger getName]"
        }
    }
    if {[llength [capacitance_violators]]} {
        error "size: drivers remain over their capacitance limit in $mode"
    }
}
puts $channel "Drivers upsized: $upsized"
puts "size: $upsized drivers upsized for capacitance"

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
# The incremental global route has already taken the wires off the nets
# that it routed again; they are counted too.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set reroute 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $resized} {
            set reroute 1
        }
    }
    if {$reroute} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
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
