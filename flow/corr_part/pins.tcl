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

set index 0
foreach name $ordered {
    set slot  [expr {$index / [llength $pin_layers]}]
    set phase [expr {$index % [llength $pin_layers]}]
    set layer [lindex $pin_layers $phase]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set offset [expr {($slot + $phase / double([llength $pin_layers])) * $spacing}]
    set x [expr {$neck_east - round($offset / $track_x) * $track_x}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
    incr index
}
puts "Placed [llength $ordered] pins on Metal2 and Metal4 from x = [format %.2f $x] to [format %.2f $neck_east] um"
