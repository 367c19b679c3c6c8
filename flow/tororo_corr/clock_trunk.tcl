# ============================================================================
# clock_trunk.tcl    Clock trunk, band branches and taps of tororo_corr
# ============================================================================

set block    [ord::get_db_block]
set database [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set part_boxes {}
foreach {name placement} $partitions {
    dict set part_boxes $name [[$block findInst $name] getBBox]
}
set band_y0    [um [expr {max([[dict get $part_boxes u_part2] yMax], [[dict get $part_boxes u_part3] yMax])}]]
set band_y1    [um [expr {min([[dict get $part_boxes u_part0] yMin], [[dict get $part_boxes u_part1] yMin])}]]
set channel_x0 [um [[dict get $part_boxes u_part2] xMax]]
set channel_x1 [um [[dict get $part_boxes u_part3] xMin]]
set die_x1     [um [[$block getDieArea] xMax]]
set centre_x   [expr {($channel_x0 + $channel_x1) / 2}]
set centre_y   [expr {($band_y0 + $band_y1) / 2}]

set clock_port [$block findBTerm clk]
set clock_root [$clock_port getNet]
set pin_box    [$clock_port getBBox]
set pin_y      [um [$pin_box yMax]]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc clock_buffer {name master x y} {
    global block database
    set cell [$database findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    set x0 [expr {[dbu $x] - [$cell getWidth] / 2}]
    set y0 [expr {[dbu $y] - [$cell getHeight] / 2}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Delay stages go in front of one input pin, beside its cell, so that only
# the branch behind that pin is delayed.
proc delay_before {iterm count master} {
    global delay_serial
    if {$count <= 0} {
        return
    }
    lassign [centre_of $iterm] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        incr delay_serial
        set stage [clock_buffer clock_delay_$delay_serial $master $x $y]
        [$stage findITerm A] connect $net
        set net [clock_net clock_delay_$delay_serial]
        [$stage findITerm X] connect $net
    }
    $iterm connect $net
}
set delay_serial 0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every load of clk moves to a tap: the partitions to their own taps, the
# top's flops and clock gates to the leaf of the band column they stand in.
set part_sinks {}
set top_sinks {}
foreach iterm [$clock_root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set part_sinks [[$iterm getInst] getName] $iterm
    } else {
        lappend top_sinks $iterm
    }
}
foreach iterm [concat [dict values $part_sinks] $top_sinks] {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk up the south channel
# ----------------------------------------------------------------------------
set stages [expr {max(1, int(ceil(($centre_y - $pin_y) / $clock_trunk_step)))}]
set step   [expr {($centre_y - $pin_y) / $stages}]
set net    $clock_root
for {set index 0} {$index < $stages} {incr index} {
    set y [expr {$pin_y + ($index + 1) * $step}]
    set stage [clock_buffer clock_trunk_$index $clock_trunk_buffer $centre_x $y]
    [$stage findITerm A] connect $net
    set net [clock_net clock_trunk_$index]
    [$stage findITerm X] connect $net
}
set trunk_first [[$block findInst clock_trunk_0] findITerm A]
set centre_net  $net

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
# One buffer in the band beside each partition's clock pin
set part_taps {}
foreach {name placement} $partitions {
    set sink [dict get $part_sinks $name]
    set box [$sink getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[lindex $placement 2] eq "north" ? $band_y1 - $clock_tap_inset : $band_y0 + $clock_tap_inset}]
    set tap [clock_buffer clock_tap_$name $clock_tap_buffer $x $y]
    [$tap findITerm A] connect $centre_net
    set net [clock_net clock_$name]
    [$tap findITerm X] connect $net
    $sink connect $net
    dict set part_taps $name [$tap findITerm A]
}

# ----------------------------------------------------------------------------
# Band branches
# ----------------------------------------------------------------------------
# Each side of the band is split in halves down to clock_branch_levels, so
# every leaf is the same wire length from the centre. A leaf takes the
# sinks in its column, and a column without sinks gets no leaf.
set columns [expr {1 << $clock_branch_levels}]
set leaf_sinks {}
foreach iterm $top_sinks {
    lassign [centre_of $iterm] x y
    if {$x < $centre_x} {
        set column [expr {min($columns - 1, int(($centre_x - $x) / $centre_x * $columns))}]
        dict lappend leaf_sinks west_$column $iterm
    } else {
        set width [expr {$die_x1 - $centre_x}]
        set column [expr {min($columns - 1, int(($x - $centre_x) / $width * $columns))}]
        dict lappend leaf_sinks east_$column $iterm
    }
}

# A node sits in the middle of its span and drives the two halves. A leaf
# has two taps, one for its flops and one for its clock gates, so that the
# balancing below can delay the gated and the free registers apart.
proc branch {side first count x_near x_far net level} {
    global leaf_sinks leaf_nets balance_groups centre_y clock_branch_buffer \
        clock_tap_buffer clock_gate_cell
    set used 0
    for {set column $first} {$column < $first + $count} {incr column} {
        if {[dict exists $leaf_sinks ${side}_$column]} {
            set used 1
        }
    }
    if {!$used} {
        return
    }
    set x [expr {($x_near + $x_far) / 2}]
    set name clock_${side}_${level}_$first

    if {$count == 1} {
        set flops {}
        set gates {}
        foreach sink [dict get $leaf_sinks ${side}_$first] {
            if {[[[$sink getInst] getMaster] getName] eq $clock_gate_cell} {
                lappend gates $sink
            } else {
                lappend flops $sink
            }
        }
        foreach kind {flops gates} {
            set sinks [set $kind]
            if {![llength $sinks]} {
                continue
            }
            set tap [clock_buffer ${name}_$kind $clock_tap_buffer $x $centre_y]
            [$tap findITerm A] connect $net
            set out [clock_net ${name}_$kind]
            [$tap findITerm X] connect $out
            foreach sink $sinks {
                $sink connect $out
            }
            lappend leaf_nets $out
            if {$kind eq "flops"} {
                set pins {}
                foreach sink $sinks {
                    lappend pins [[$sink getInst] getName]/CLK
                }
                dict set balance_groups ${side}_$first [list [$tap findITerm A] $pins]
                continue
            }
            foreach sink $sinks {
                set pins {}
                foreach load [[[[$sink getInst] findITerm GCLK] getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend pins [[$load getInst] getName]/CLK
                    }
                }
                dict set balance_groups [[$sink getInst] getName] [list $sink $pins]
            }
        }
        return
    }

    set node [clock_buffer $name $clock_branch_buffer $x $centre_y]
    [$node findITerm A] connect $net
    set out [clock_net $name]
    [$node findITerm X] connect $out
    set half [expr {$count / 2}]
    branch $side $first $half $x_near $x $out [expr {$level + 1}]
    branch $side [expr {$first + $half}] $half $x $x_far $out [expr {$level + 1}]
}

set balance_groups {}
set leaf_nets {}
set branch_roots {}
foreach {side far} [list west 0.0 east $die_x1] {
    set offset [expr {$side eq "west" ? -$clock_tap_inset : $clock_tap_inset}]
    set root [clock_buffer clock_${side}_root $clock_branch_buffer \
        [expr {$centre_x + $offset}] $centre_y]
    [$root findITerm A] connect $centre_net
    set net [clock_net clock_${side}_root]
    [$root findITerm X] connect $net
    dict set branch_roots $side [$root findITerm A]
    branch $side 0 $columns $centre_x $far $net 1
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# The tree builder gives a net behind a clock gate a tree only when it is
# listed, so every gate output joins the leaf nets.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets $net
        }
    }
}

puts [format "clock: trunk of %d stages, %.1f um apart, centre at (%.1f, %.1f)" \
          $stages $step $centre_x $centre_y]
puts [format "clock: %d tap nets over %d columns a side, %d gated nets, %d balanced groups" \
          [llength $leaf_nets] $columns [llength $gated_nets] [dict size $balance_groups]]
