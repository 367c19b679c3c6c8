# ============================================================================
# pins.tcl    Top-level pin assignment by edge
# ============================================================================

set chains_north {}
set chains_middle {}
set chains_south {}
foreach chain $chain_order {
    if {$chain >= 4 * $partition_chains} {
        lappend chains_middle $chain
    } elseif {$chain >= 2 * $partition_chains} {
        lappend chains_south $chain
    } else {
        lappend chains_north $chain
    }
}

proc bits {name indices} {
    set names {}
    foreach index $indices {
        lappend names "$name\[$index\]"
    }
    return $names
}

proc range_of {first last} {
    set indices {}
    set step [expr {$first <= $last ? 1 : -1}]
    for {set index $first} {$index != $last + $step} {incr index $step} {
        lappend indices $index
    }
    return $indices
}

# ----------------------------------------------------------------------------
# Order along each edge, north to south
# ----------------------------------------------------------------------------

# North partitions take in_data[127:0] and south ones in_data[255:128], so
# each half of the stream enters on its own side of the band.
set west_pins [concat \
    [bits scan_in $chains_north] \
    in_valid in_frame \
    [bits in_data [range_of 0 127]] \
    [bits scan_in $chains_middle] \
    [bits in_data [range_of 128 255]] \
    [bits scan_in $chains_south] \
    scan_en rst_n]

set east_pins [concat \
    [bits scan_out $chains_north] \
    out_valid out_last \
    [bits out_data [range_of 63 32]] \
    [bits scan_out $chains_middle] \
    [bits out_data [range_of 31 0]] \
    out_ready \
    [bits scan_out $chains_south]]

# ----------------------------------------------------------------------------
# West and east edges, spread over the band
# ----------------------------------------------------------------------------

# Pins are spread over the band's height, each on the nearest track. They
# alternate between the two horizontal layers, so that pins on one layer
# are at least two tracks apart.
set track 0.42
set pin_depth 1.0
set pin_width 0.2
set pin_gap 2.0

foreach {edge pins} [list west $west_pins east $east_pins] {
    set count [llength $pins]
    set top [expr {floor(($band_y1 - $pin_gap) / $track) * $track}]
    set step [expr {($top - $band_y0 - $pin_gap) / ($count - 1)}]
    if {$step < $track} {
        error "pins: $count pins do not fit on the $edge edge of the band"
    }
    set x [expr {$edge eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
    set index 0
    foreach pin $pins {
        set layer [lindex $edge_pin_layers [expr {$index % [llength $edge_pin_layers]}]]
        set y [expr {$top - round($index * $step / $track) * $track}]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge, %.2f um apart on average" $count $edge $step]
}

# ----------------------------------------------------------------------------
# Clock at the middle of the south edge, in the south channel
# ----------------------------------------------------------------------------

set clock_x [expr {round(($channel_x0 + $channel_x1) / 2 / $site_width) * $site_width}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x [expr {$pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary

# Every port must now be placed.
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        error "pins: [$bterm getName] has no place"
    }
}
