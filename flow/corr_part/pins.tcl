# ============================================================================
# pins.tcl    Pin neck of corr_part
# ============================================================================

# Every pin sits on the bottom edge in the neck east of the phase table. The
# four instances are R0, MY, MX and R180, so the neck's east end is always
# the one nearest the die's vertical centre line, where the top's clock
# trunk, decoder, predictor and merge meet the band. The order runs from
# that end outwards, with the scan pins last because shift runs at 40 ns.
set pin_order {
    clk
    rst_n
    scan_en
    sts_ready sts_idle sts_drop
    dmp_rd dmp_addr dmp_valid dmp_data
    cfg_valid cfg_target cfg_addr cfg_data
    prd_phase
    smp_valid smp_pair smp_time smp_data
    scan_in scan_out
}

# Pins alternate between Metal2 and Metal4, both upright, so each layer
# carries half of them at an even spread over the span.
set pin_layers  {Metal2 Metal4}
set pin_length  1.0
set track_x     0.48
set neck_east   [expr {$core_right - 10 * $track_x}]

# ----------------------------------------------------------------------------
# Ports in order
# ----------------------------------------------------------------------------
set ordered {}
foreach bus $pin_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${bus}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        error "pin order names $bus, which is no port of $design"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
    error "pin order covers [llength $ordered] of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Placement on the bottom edge
# ----------------------------------------------------------------------------
set per_layer [expr {int(ceil([llength $ordered] / double([llength $pin_layers])))}]
set spacing   [expr {$pin_span / $per_layer}]
if {$spacing < $track_x} {
    error "[llength $ordered] pins do not fit in $pin_span um"
}

# An input pin on Metal2 reaches over the first row, where the placement
# stage sets its antenna diode (flow/scripts/place.tcl) with the diode's
# pin under the pin's own track, and a pad of the pin's metal covers the
# diode's pin across every Metal2 track over it. Any via from the diode's
# pin then lands on the pin's own shape, so the two are joined below any
# layer of a top route. With pins 1 um long, the router joined 39 of 76
# such diodes through Metal3 or Metal4 in run P15, jogging past the
# neighbours' wires; with the pin reaching over the diode but no pad, 6 of
# 76, each through a via on the diode's second track and a Metal3 jog (trial
# run P16a, global and detailed route of the partition). Pins on Metal4 and
# outputs stay 1 um long.
set diode_reach $pin_length
if {[info exists pin_diode]} {
    set first_row {}
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [$core yMin]} {
            set first_row $row
        }
    }
    if {$first_row eq ""} {
        error "pin diodes: no row on the core's bottom edge"
    }
    set diode_box [[[[ord::get_db] findMaster $pin_diode] findMTerm A] getBBox]
    set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]
    if {[$first_row getOrient] eq "MX"} {
        set diode_y0 [expr {$row_height - [$diode_box yMax]}]
        set diode_y1 [expr {$row_height - [$diode_box yMin]}]
    } else {
        set diode_y0 [$diode_box yMin]
        set diode_y1 [$diode_box yMax]
    }
    set diode_y0 [expr {$core_bottom + $diode_y0 / double($dbu)}]
    set diode_y1 [expr {$core_bottom + $diode_y1 / double($dbu)}]
    set diode_x0 [expr {[$diode_box xMin] / double($dbu) - $pin_diode_access}]
    set diode_x1 [expr {[$diode_box xMax] / double($dbu) - $pin_diode_access}]
    set diode_reach [expr {ceil(($diode_y1 + 0.1) / 0.01 - 1e-6) * 0.01}]
}

# The pad over the diode of the pin at x: from the diode pin's left edge
# to its right edge, widened to hold each Metal2 track over it at the
# layer's width. Corners on the 5 nm grid.
proc diode_pad {x width} {
    global diode_x0 diode_x1 diode_y0 diode_y1 track_x
    set x0 [expr {$x + $diode_x0}]
    set x1 [expr {$x + $diode_x1}]
    set first [expr {$x + ceil(($diode_x0) / $track_x - 1e-6) * $track_x}]
    set last  [expr {$x + floor(($diode_x1) / $track_x + 1e-6) * $track_x}]
    set x0 [expr {min($x0, $first - $width / 2)}]
    set x1 [expr {max($x1, $last + $width / 2)}]
    set snap {{value} {expr {round($value / 0.005) * 0.005}}}
    return [list [apply $snap $x0] [apply $snap $diode_y0] [apply $snap $x1] [apply $snap $diode_y1]]
}
set clock_ports [lmap clock [dict get $spec clocks] {dict get $clock port}]

set index 0
set reaching 0
foreach name $ordered {
    set slot  [expr {$index / [llength $pin_layers]}]
    set phase [expr {$index % [llength $pin_layers]}]
    set layer [lindex $pin_layers $phase]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set offset [expr {($slot + $phase / double([llength $pin_layers])) * $spacing}]
    set x [expr {$neck_east - round($offset / $track_x) * $track_x}]
    set length $pin_length
    set bterm [$block findBTerm $name]
    if {$layer eq "Metal2" && [info exists pin_diode] && [$bterm getIoType] eq "INPUT"
        && $name ni $clock_ports} {
        set length $diode_reach
        incr reaching
    }
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$length / 2}]] \
        -pin_size [list $width $length] -force_to_die_boundary
    if {$length != $pin_length} {
        set bpin [lindex [$bterm getBPins] 0]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            {*}[lmap value [diode_pad $x $width] {ord::microns_to_dbu $value}]
    }
    incr index
}
puts [format "%d input pins on Metal2 reach %.2f um into the die, over the first row's diodes" \
    $reaching $diode_reach]
puts "Placed [llength $ordered] pins on Metal2 and Metal4 from x = [format %.2f $x] to [format %.2f $neck_east] um"
