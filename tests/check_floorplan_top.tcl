# ============================================================================
# check_floorplan_top.tcl    Floorplan and scan targets of tororo_corr
# ============================================================================

# Run from the project's root:
#   openroad -no_init -exit tests/check_floorplan_top.tcl
# DATABASE names another database than the placed one, and CHECK_PART_CHAINS
# another report of the partition's chains.

set database_file build/tororo_corr/3_place.odb
if {[info exists ::env(DATABASE)]} {
    set database_file $::env(DATABASE)
}
set part_chains_file build/corr_part/scan_chains.rpt
if {[info exists ::env(CHECK_PART_CHAINS)]} {
    set part_chains_file $::env(CHECK_PART_CHAINS)
}

set passed 0
set failed 0
set skipped 0
proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc skip {name reason} {
    global skipped
    incr skipped
    puts "SKIP $name: $reason"
}

proc finish {} {
    global passed failed skipped
    puts "check_floorplan_top: $passed passed, $failed failed, $skipped skipped"
    exit [expr {$failed > 0}]
}

foreach file [list $database_file $part_chains_file flow/tororo_corr/settings.tcl \
                  signoff/tororo_corr.limits.toml] {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        finish
    }
}

# Floorplan stages (2_1_floorplan, 2_2_scan, 2_3_pdn) hold the partitions,
# pins and grid, but the top's own cells have no place and no chains yet.
set floorplan_stage [regexp {(^|/)2_[^/]*\.odb$} $database_file]
puts "check_floorplan_top: $database_file, [expr {$floorplan_stage ? {floorplan stage} : {placed stage}}]"

source flow/tororo_corr/settings.tcl
read_db $database_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {dbu} { return [format %.2f [ord::dbu_to_microns $dbu]] }

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set limit_channel 40.0
set grid [$tech getManufacturingGrid]
set boxes {}

foreach {name placement} $partitions {
    lassign $placement orient column row
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "corr_part"} {
        result 0 partition/$name "no instance of corr_part"
        continue
    }
    set box [$inst getBBox]
    dict set boxes $name $box
    lassign [$inst getOrigin] x y
    set legal [expr {[$box xMin] >= $die_x0 && [$box xMax] <= $die_x1 &&
                     [$box yMin] >= $die_y0 && [$box yMax] <= $die_y1 &&
                     $x % $grid == 0 && $y % $grid == 0 &&
                     [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result $legal partition/$name/legal \
        "at ([um [$box xMin]], [um [$box yMin]]), [$inst getPlacementStatus], inside the die and on the grid"
    result [expr {[$inst getOrient] eq $orient}] partition/$name/orientation \
        "[$inst getOrient], planned $orient"
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west [expr {$middle_x < ($die_x0 + $die_x1) / 2}]
    set south [expr {$middle_y < ($die_y0 + $die_y1) / 2}]
    result [expr {$west == ($column eq "west") && $south == ($row eq "south")}] \
        partition/$name/quadrant "planned $row-$column"
}
if {[dict size $boxes] != 4} {
    finish
}

set overlaps 0
foreach first [dict keys $boxes] {
    foreach second [dict keys $boxes] {
        set a [dict get $boxes $first]
        set b [dict get $boxes $second]
        if {$first < $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
result [expr {$overlaps == 0}] partition/overlap "$overlaps overlapping pairs"

# ----------------------------------------------------------------------------
# Channels and band
# ----------------------------------------------------------------------------
set north_channel [expr {[[dict get $boxes u_part1] xMin] - [[dict get $boxes u_part0] xMax]}]
set south_channel [expr {[[dict get $boxes u_part3] xMin] - [[dict get $boxes u_part2] xMax]}]
foreach {name width} [list north $north_channel south $south_channel] {
    result [expr {$width > 0 && [ord::dbu_to_microns $width] <= $limit_channel}] \
        channel/$name "[um $width] um, at most $limit_channel"
}

set band_y0 [expr {max([[dict get $boxes u_part2] yMax], [[dict get $boxes u_part3] yMax])}]
set band_y1 [expr {min([[dict get $boxes u_part0] yMin], [[dict get $boxes u_part1] yMin])}]
set band [ord::dbu_to_microns [expr {$band_y1 - $band_y0}]]
set band_ceiling [expr {$band_max + 2 * $partition_halo + $row_height}]
result [expr {$band >= $band_min && $band <= $band_ceiling}] band/height \
    "$band um between the partition rows, planned $band_min to $band_max plus halos"

set channel_x0 [[dict get $boxes u_part0] xMax]
set channel_x1 [[dict get $boxes u_part1] xMin]
set outside 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * \
                                       [ord::dbu_to_microns [$master getHeight]]}]
    if {$floorplan_stage} continue
    set in_band [expr {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]
    set in_channel [expr {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1}]
    if {!$in_band && !$in_channel} {
        incr outside
        if {$outside <= 5} {
            puts "  outside band and channels: [$inst getName] at ([um [$box xMin]], [um [$box yMin]])"
        }
    }
}
if {$floorplan_stage} {
    skip keepout/cells "the top's cells are placed from global placement (3_1_gplace) on"
} else {
    result [expr {$outside == 0}] keepout/cells "$outside cells outside the band and channels"
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
result [expr {$utilization <= $place_density}] utilization \
    [format "%.3f of the band and channel rows, at most %.2f" $utilization $place_density]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    return [lindex [$bpin getBoxes] 0]
}

proc side {box} {
    global die_x0 die_x1 die_y0 die_y1
    if {[$box xMin] == $die_x0} { return west }
    if {[$box xMax] == $die_x1} { return east }
    if {[$box yMin] == $die_y0} { return south }
    if {[$box yMax] == $die_y1} { return north }
    return inside
}

set groups {
    stream  west  {in_valid in_frame in_data*}
    reset   west  {rst_n}
    scan_in west  {scan_en scan_in*}
    output  east  {out_valid out_last out_data* out_ready}
    scan_out east {scan_out*}
    clock   south {clk}
}
set allowed_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set stream_lowest {}
set all_named {}
foreach {group edge patterns} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr count
        lappend all_named $name
        set box [pin_box $name]
        if {$box eq "" || [side $box] ne $edge ||
            [[$box getTechLayer] getName] ni $allowed_layers} {
            lappend wrong $name
            continue
        }
        if {$group eq "stream"} {
            set low [$box yMin]
            if {$stream_lowest eq "" || $low < $stream_lowest} {
                set stream_lowest $low
            }
        }
    }
    result [expr {$count > 0 && [llength $wrong] == 0}] pins/$group \
        "$count pins on the $edge edge on [join $allowed_layers /], misplaced: [lrange $wrong 0 4]"
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $all_named} {
        lappend missing [$bterm getName]
    }
}
result [expr {[llength $missing] == 0}] pins/assigned "ports with no planned edge: $missing"

set reset_box [pin_box rst_n]
if {$reset_box ne "" && $stream_lowest ne ""} {
    result [expr {[$reset_box yMax] < $stream_lowest}] pins/reset_below_stream \
        "rst_n at [um [$reset_box yMin]] um, stream from [um $stream_lowest] um up"
} else {
    result 0 pins/reset_below_stream "rst_n or the stream pins have no place"
}

set clock_box [pin_box clk]
set south_x0 [[dict get $boxes u_part2] xMax]
set south_x1 [[dict get $boxes u_part3] xMin]
if {$clock_box ne ""} {
    result [expr {[$clock_box xMin] >= $south_x0 && [$clock_box xMax] <= $south_x1}] \
        pins/clock_in_south_channel "clk at x [um [$clock_box xMin]] um,\
        channel [um $south_x0] to [um $south_x1] um"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set limits [open signoff/tororo_corr.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
    result 0 layers/limits "no top_layer or top_supply_layer in the limits"
    finish
}
result [expr {[lindex $signal_layers end] eq $top_layer}] layers/signal \
    "flow routes signals on [join $signal_layers -], limit $top_layer"
result [expr {$supply_top_layer eq $top_supply_layer}] layers/supply \
    "flow's supply pin layer $supply_top_layer, limit $top_supply_layer"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_signal
        }
    }
}
result [expr {$high_signal == 0}] layers/signal_wires "$high_signal signal shapes above $top_layer"

set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set supply_top 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set supply_top [expr {max($supply_top, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
}
result [expr {$supply_top == $supply_level}] layers/supply_grid \
    "highest supply layer [[$tech findRoutingLayer $supply_top] getName]"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
result [expr {[llength $open_supply] == 0}] supply/pins \
    "[llength $open_supply] supply pins off their net: [lrange $open_supply 0 4]"

# Before placement the grid is checked alone, as the power grid stage does,
# because every unplaced cell reads as an open supply pin.
set grid_options [expr {$floorplan_stage ? {-floorplanning} : {}}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set ok [expr {$net ne "NULL" && [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0}]
    if {$ok && [catch {check_power_grid -net $name {*}$grid_options} message]} {
        set ok 0
        puts "  $message"
    }
    result $ok supply/$name "grid, block pins and check_power_grid $grid_options"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {$floorplan_stage} {
    skip placement/placed "the top's cells are placed from global placement (3_1_gplace) on"
    skip placement/legal "check_placement needs placed cells"
} else {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    result [expr {$unplaced == 0}] placement/placed "$unplaced instances without a place"
    result [expr {![catch {check_placement} message]}] placement/legal "check_placement $message"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set lengths {}
set channel [open $part_chains_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> chain length]} {
        dict set lengths $chain $length
    }
}
close $channel
result [expr {[dict size $lengths] == $partition_chains}] scan/partition_report \
    "[dict size $lengths] partition chains in $part_chains_file"

if {$floorplan_stage} {
    set reason "chains are stitched in placement order in global placement (3_1_gplace)"
    foreach name {scan/chains scan/partition_chains scan/flops} {
        skip $name $reason
    }
    finish
}

set scan_masters [dict values $scan_twins]
set on_chain {}
set threads {}
set worst 0
set broken {}
set threaded [expr {4 * $partition_chains}]

# The chain's next element seen from a net, through the buffers and
# inverters that repair put in: a scan input, a partition's scan input or
# the chain's own output port, with the number of inversions on the way.
proc chain_loads {net end {inversions 0} {depth 0}} {
    global scan_masters
    set found {}
    if {[lsearch -exact [$net getBTerms] $end] >= 0} {
        lappend found [list port $end $inversions]
    }
    if {$depth > 50} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master in $scan_masters && $pin eq "SCD"} {
            lappend found [list flop $iterm $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
            lappend found [list partition $iterm $inversions]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set flips [expr {$inversions + ($kind eq "inv")}]
                    lappend found {*}[chain_loads [$output getNet] $end $flips [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end  [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "$chain: no ports"
        continue
    }
    set net [$port getNet]
    set flops 0
    set inner 0
    set parts {}
    set done 0
    while {!$done && $flops <= 2 * $scan_max_length} {
        set next [chain_loads $net $end]
        if {[llength $next] != 1} {
            lappend broken "$chain: [llength $next] chain loads on [$net getName]"
            break
        }
        lassign [lindex $next 0] kind object inversions
        if {$inversions % 2} {
            lappend broken "$chain: inverted on [$net getName]"
            break
        }
        if {$kind eq "port"} {
            set done 1
            break
        }
        set inst [$object getInst]
        if {$kind eq "partition"} {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
            lappend parts "[$inst getName]/$index"
            dict lappend threads "[$inst getName]/$index" $chain
            if {[dict exists $lengths $index]} {
                incr inner [dict get $lengths $index]
            }
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        } else {
            incr flops
            dict set on_chain [$inst getName] 1
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "$chain: open after [$inst getName]"
            break
        }
    }
    if {!$done} continue
    set length [expr {$flops + $inner}]
    set worst [expr {max($worst, $length)}]
    if {$length > $scan_max_length} {
        lappend broken "$chain: $length flops"
    }
    set expected [expr {$chain < $threaded ? 1 : 0}]
    if {[llength $parts] != $expected} {
        lappend broken "$chain: threads [llength $parts] partition chains"
    }
    puts [format "  chain %2d  %4d flops  %4d top  %s" $chain $length $flops $parts]
}
result [expr {[llength $broken] == 0}] scan/chains \
    "$scan_chains chains, longest $worst, at most $scan_max_length: [lrange $broken 0 4]"

set unthreaded {}
foreach {name placement} $partitions {
    for {set index 0} {$index < $partition_chains} {incr index} {
        if {![dict exists $threads $name/$index] || [llength [dict get $threads $name/$index]] != 1} {
            lappend unthreaded $name/$index
        }
    }
}
result [expr {[llength $unthreaded] == 0}] scan/partition_chains \
    "every partition chain threaded by exactly one top chain, not: [lrange $unthreaded 0 4]"

set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
}
result [expr {$loose == 0 && [dict size $on_chain] > 0}] scan/flops \
    "[dict size $on_chain] scan flops on chains, $loose on none"

finish
