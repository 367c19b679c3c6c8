# ============================================================================
# scan_stitch.tcl    Top-level chains threaded through the partitions
# ============================================================================

# Sourced by the global placement stage once every flop has a place. Chain
# 8k+j runs from scan_in on the west edge through top flops to chain j of
# u_partk at its neck, then through more top flops to scan_out on the east
# edge. The chains above 31 hold top flops only.
set block        [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set threaded     [expr {4 * $partition_chains}]

# ----------------------------------------------------------------------------
# Partition chain lengths
# ----------------------------------------------------------------------------
set lengths {}
set channel [open build/corr_part/scan_chains.rpt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> chain length]} {
        dict set lengths $chain $length
    }
}
close $channel
if {[dict size $lengths] != $partition_chains} {
    error "scan: build/corr_part/scan_chains.rpt lists [dict size $lengths] chains,\
        not $partition_chains"
}

# ----------------------------------------------------------------------------
# Chain sizes
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y [$inst getName] $inst]
    }
}
set count [llength $flops]

# The longest chain is made as short as the partition chains allow: each
# threaded chain fills up to the same length, the others take that length.
proc top_share {chain total} {
    global threaded partition_chains lengths
    if {$chain >= $threaded} {
        return $total
    }
    return [expr {max(0, $total - [dict get $lengths [expr {$chain % $partition_chains}]])}]
}

set longest 0
while 1 {
    set room 0
    foreach chain $chain_order {
        incr room [top_share $chain $longest]
    }
    if {$room >= $count} break
    incr longest
}
if {$longest > $scan_max_length} {
    error "scan: $count top flops need chains of $longest, over $scan_max_length"
}

set sizes {}
foreach chain $chain_order {
    dict set sizes $chain [top_share $chain $longest]
}
set excess [expr {$room - $count}]
while {$excess > 0} {
    foreach chain [lreverse $chain_order] {
        if {$excess > 0 && [dict get $sizes $chain] > 0} {
            dict incr sizes $chain -1
            incr excess -1
        }
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The flops are cut into lanes by height, one a chain, in the order of the
# chains' pins from north to south. Each lane is walked from west to east,
# and a threaded chain enters its partition where the lane passes the neck.
set by_y [lsort -integer -decreasing -index 1 \
    [lsort -integer -index 0 [lsort -index 2 $flops]]]

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains {}
set first 0
foreach chain $chain_order {
    set size [dict get $sizes $chain]
    set lane [lsort -integer -index 0 [lrange $by_y $first [expr {$first + $size - 1}]]]
    incr first $size
    if {$chain >= $threaded} {
        dict set chains $chain $lane
        continue
    }
    set part [$block findInst "u_part[expr {$chain / $partition_chains}]"]
    set index [expr {$chain % $partition_chains}]
    set neck [pin_x [$part findITerm "scan_in\[$index\]"]]
    set west {}
    set east {}
    foreach member $lane {
        if {[lindex $member 0] < $neck} {
            lappend west $member
        } else {
            lappend east $member
        }
    }
    dict set chains $chain [concat $west [list [list $neck 0 [$part getName] $part]] $east]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The RTL ties the partitions' scan inputs and the top's scan outputs low. A
# tie cell that is left with no load goes.
proc release {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        odb::dbNet_destroy $net
    } elseif {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        release $old
    }
    $iterm connect $net
}

proc driven_net {iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$iterm getNet]
}

set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %7s %7s %9s  %-40s %s" chain length top partition first last]

foreach chain [lsort -integer $chain_order] {
    set members [dict get $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set driver [$input getNet]
    if {$driver eq "NULL"} {
        set driver [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $driver
    }

    set inner 0
    foreach member $members {
        set inst [lindex $member 3]
        if {[[$inst getMaster] isBlock]} {
            set index [expr {$chain % $partition_chains}]
            attach [$inst findITerm "scan_in\[$index\]"] $driver
            set driver [driven_net [$inst findITerm "scan_out\[$index\]"] \
                "[$inst getName]_scan_out_$index"]
            set inner [dict get $lengths $index]
        } else {
            attach [$inst findITerm SCD] $driver
            set driver [driven_net [$inst findITerm Q] "[$inst getName]_scan"]
        }
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne $driver} {
        $output disconnect
        release $old
        $output connect $driver
    }

    set top [expr {[llength $members] - ($inner > 0)}]
    puts $report [format "%-6d %7d %7d %9d  %-40s %s" $chain [expr {$top + $inner}] \
        $top $inner [lindex $members 0 2] [lindex $members end 2]]
}
close $report
puts "scan: $count top flops in [llength $chain_order] chains of at most $longest"
