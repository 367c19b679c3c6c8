# ============================================================================
# reports.tcl    Slack by corner, clock insertion and macro order
# ============================================================================

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# One line a corner: worst and total negative setup and hold slack in ns,
# and the failing endpoints of each.
proc failing_endpoints {scene side} {
    set count 0
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
        incr count
    }
    return $count
}

proc report_slack_summary {channel label} {
    foreach scene [sta::get_scenes] {
        set scene_object [sta::find_scene $scene]
        set setup [expr {1e9 * [sta::worst_slack_scene $scene_object max]}]
        set setup_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene_object max]}]
        set hold [expr {1e9 * [sta::worst_slack_scene $scene_object min]}]
        set hold_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene_object min]}]
        puts $channel [format "%-8s %-6s setup %8.3f  tns %10.3f  failing %5d   hold %8.3f  tns %10.3f  failing %5d" \
            $label $scene $setup $setup_total [failing_endpoints $scene max] \
            $hold $hold_total [failing_endpoints $scene min]]
    }
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Arrivals are the late rising edge at each clock pin, in ns, at the worst
# corner loaded. The caller has updated timing with propagated clocks.
proc clock_pin_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise]}]
}

proc summary_line {label values} {
    set count [llength $values]
    if {!$count} {
        return [format "%-24s %6d" $label 0]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [format "%-24s %6d %9.3f %9.3f %9.3f %9.3f" $label $count $low $high $mean [expr {$high - $low}]]
}

# Register clock pins, split into flops (instance name to arrival) and
# macro clock pins (a list of pins).
proc flop_clock_arrivals {} {
    set flops {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict set flops [get_full_name [$pin instance]] [clock_pin_arrival $pin]
        }
    }
    return $flops
}

proc macro_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Flops that capture data launched from a macro clock pin, with arrivals
proc capture_arrivals {pin flops} {
    set captures {}
    foreach path [find_timing_paths -from $pin -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [$path pin]
        if {[$end is_top_level_port]} {
            continue
        }
        set flop [get_full_name [$end instance]]
        if {[dict exists $flops $flop]} {
            dict set captures $flop [dict get $flops $flop]
        }
    }
    return $captures
}

proc report_clock_insertion {file} {
    set flops [flop_clock_arrivals]
    if {![dict size $flops]} {
        error "no register clock pin has an arrival"
    }
    set macro_pins [macro_clock_pins]
    set macros [lmap pin $macro_pins {clock_pin_arrival $pin}]

    set channel [open $file w]
    puts $channel "Clock insertion delay from the clk pin, late rising edge (ns)"
    puts $channel [format "%-24s %6s %9s %9s %9s %9s" sinks count min max mean spread]
    puts $channel [summary_line flops [dict values $flops]]
    puts $channel [summary_line "macro clock pins" $macros]
    puts $channel [summary_line "all sinks" [concat [dict values $flops] $macros]]

    # Each macro's read data must be captured by flops clocked no earlier
    # than the macro itself.
    puts $channel ""
    puts $channel "Macro clock pins against the flops that capture their read data (ns)"
    puts $channel [format "%-48s %9s %9s %9s %6s  %s" "clock pin" macro "flop min" margin flops verdict]
    set late 0
    foreach pin $macro_pins {
        set captures [capture_arrivals $pin $flops]
        set macro_arrival [clock_pin_arrival $pin]
        if {![dict size $captures]} {
            puts $channel [format "%-48s %9.3f %9s %9s %6d  %s" [get_full_name $pin] $macro_arrival - - 0 \
                "no capturing flop"]
            continue
        }
        set earliest [tcl::mathfunc::min {*}[dict values $captures]]
        set margin [expr {$earliest - $macro_arrival}]
        set verdict [expr {$margin >= 0 ? "not later" : "LATER"}]
        if {$margin < 0} {
            incr late
        }
        puts $channel [format "%-48s %9.3f %9.3f %9.3f %6d  %s" [get_full_name $pin] $macro_arrival $earliest \
            $margin [dict size $captures] $verdict]
    }
    close $channel
    return $late
}
