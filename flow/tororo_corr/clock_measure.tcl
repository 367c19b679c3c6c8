# ============================================================================
# clock_measure.tcl    Clock insertion through both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Partition latency
# ----------------------------------------------------------------------------
# The view's clock tree arcs hold the earliest and latest arrival at the
# partition's registers and macros, from its clk pin.
proc tree_path {file type} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
        error "clock: no $type clock tree path in $file"
    }
    return $value
}

set part_latency_max [tree_path $part_view_slow max]
set part_latency_min [tree_path $part_view_slow min]
set part_view_ideal  [expr {$part_latency_min <= 0.0}]
if {$part_view_ideal} {
    # A view written with ideal clocks times every register at the clk pin,
    # and the top is balanced to the pin to match.
    puts "clock: $part_view_slow has ideal clocks, its registers are taken at the clk pin"
    set part_latency_min 0.0
    set part_latency_max 0.0
}
# The top's registers are balanced to the mean of the partition's flops,
# which the view session writes beside the view; the midpoint of the range
# lay 0.08 ns under that mean in run P14.
set part_latency [expr {($part_latency_min + $part_latency_max) / 2}]
set latency_file [string map {.lib _latency.txt} $part_view_slow]
if {!$part_view_ideal} {
    set channel [open $latency_file]
    set text [read $channel]
    close $channel
    if {![regexp {mean_register_latency\s+([-0-9.]+)} $text -> part_latency]} {
        error "clock: no mean_register_latency in $latency_file"
    }
}
puts [format "clock: partition latency %.3f to %.3f ns, registers' mean %.3f ns" \
    $part_latency_min $part_latency_max $part_latency]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Taken at the slow corner without derates, as the window is stated for the
# tree itself. The caller sources the SDC again afterwards.
proc nominal {} {
    foreach edge {-early -late} {
        set_timing_derate $edge -cell_delay 1.0
        set_timing_derate $edge -net_delay 1.0
    }
}

proc arrival {pin} {
    return [get_property [sta::find_pin $pin] arrival_max_rise]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

proc part_arrivals {} {
    global partitions
    set values {}
    foreach {name placement} $partitions {
        lappend values [arrival $name/clk]
    }
    return $values
}

set top_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
        lappend top_registers [$inst getName]/CLK
    }
}

proc top_arrivals {} {
    global top_registers
    set values {}
    foreach pin $top_registers {
        lappend values [arrival $pin]
    }
    return $values
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc insertion_report {file} {
    global part_latency_min part_latency_max part_view_ideal clock_window clock_skew_limit
    set tops  [top_arrivals]
    set parts [part_arrivals]
    set top_min  [tcl::mathfunc::min {*}$tops]
    set top_max  [tcl::mathfunc::max {*}$tops]
    set part_min [expr {[tcl::mathfunc::min {*}$parts] + $part_latency_min}]
    set part_max [expr {[tcl::mathfunc::max {*}$parts] + $part_latency_max}]
    set all_min  [expr {min($top_min, $part_min)}]
    set all_max  [expr {max($top_max, $part_max)}]
    set lines {}
    lappend lines "Clock insertion from clk, slow corner, no derates (ns)"
    lappend lines [format "%-30s %8s %8s %8s" sinks min max mean]
    lappend lines [format "%-30s %8.3f %8.3f %8.3f" "top registers ([llength $tops])" \
        $top_min $top_max [mean $tops]]
    lappend lines [format "%-30s %8.3f %8.3f %8.3f" "partition clk pins" \
        [tcl::mathfunc::min {*}$parts] [tcl::mathfunc::max {*}$parts] [mean $parts]]
    lappend lines [format "%-30s %8.3f %8.3f" "partition internal" $part_latency_min $part_latency_max]
    lappend lines [format "%-30s %8.3f %8.3f" "partition registers" $part_min $part_max]
    lappend lines [format "%-30s %8.3f %8.3f" "both levels" $all_min $all_max]
    lappend lines [format "%-30s %8.2f %8.2f" "window" {*}$clock_window]
    lappend lines [format "%-30s %8.3f   limit %.2f" "skew" [expr {$all_max - $all_min}] $clock_skew_limit]
    if {$part_view_ideal} {
        lappend lines "The partition's view has ideal clocks, so its registers are taken at its clk pin."
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
