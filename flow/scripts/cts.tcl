# ============================================================================
# cts.tcl    Clock tree and macro clock order
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl

# The tree builder stops with CTS-0118 (no physical master for its dummy
# load cell) when two corners are loaded, so the tree is built at the slow
# corner alone and repaired at both in the next stage.
load_checkpoint 3_place slow
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
report_clock_insertion $out_dir/4_1_cts_clock_built.rpt

# ----------------------------------------------------------------------------
# Macro clock pins ahead of their capturing flops
# ----------------------------------------------------------------------------
# The builder balances each macro clock pin to the registers' mean latency
# with a chain of delay buffers, which clocks the macro after some of the
# flops that capture its read data. Each such pin moves up its own chain
# until it arrives macro_clock_lead ahead of the earliest of those flops,
# and the buffers left without a load are removed.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc remove_unloaded {inst} {
    while {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set inst [driver_of $input]
    }
}

if {[info exists macro_clock_lead]} {
    set flops [flop_clock_arrivals]
    foreach pin [macro_clock_pins] {
        set captures [capture_arrivals $pin $flops]
        if {![dict size $captures]} {
            continue
        }
        set target [expr {[tcl::mathfunc::min {*}[dict values $captures]] - $macro_clock_lead}]
        set iterm [sta::sta_to_db_pin $pin]
        set before [clock_pin_arrival $pin]
        set moves 0
        while {[clock_pin_arrival $pin] > $target} {
            set driver [driver_of [$iterm getNet]]
            if {![is_buffer $driver]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            if {[llength [$upper getITerms]] - 1 >= $max_fanout} {
                break
            }
            $iterm disconnect
            $iterm connect $upper
            remove_unloaded $driver
            incr moves
            estimate_parasitics -placement
        }
        puts [format "%-48s %2d levels up, %.3f to %.3f ns, target %.3f ns" \
            [get_full_name $pin] $moves $before [clock_pin_arrival $pin] $target]
    }
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
# The builder balances a branch behind a clock gate without the gate's own
# delay, so such branches arrive late (run P13: 1,500 flops behind the
# u_gate clock gates between 2.65 and 2.95 ns, the rest from 2.20 ns, and
# 0.77 ns of spread once extracted). While the latest sink arrives more
# than clock_spread_target after the earliest, the lowest delay buffer on
# its path that feeds only its own subtree is taken out, provided no sink
# below it then arrives before the earliest sink does.
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set sinks [sta::sta_to_db_pin $pin] $pin
    }
    return $sinks
}

# Sink pins below a net, through buffers, inverters and clock gates
proc sinks_below {net sinks} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[dict exists $sinks $iterm]} {
                lappend found [dict get $sinks $iterm]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

proc sink_arrivals {pins} {
    return [lmap pin $pins {clock_pin_arrival $pin}]
}

if {[info exists clock_spread_target]} {
    set sinks [clock_sinks]
    set removed 0
    while {1} {
        set pins     [dict values $sinks]
        set arrivals [sink_arrivals $pins]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        if {$latest - $earliest <= $clock_spread_target} {
            break
        }
        set late_pin [lindex $pins [lsearch -exact -real $arrivals $latest]]
        # Walk up from the latest sink to the first removable buffer.
        set net [[sta::sta_to_db_pin $late_pin] getNet]
        set chosen NULL
        while {1} {
            set driver [driver_of $net]
            if {![is_buffer $driver]} {
                break
            }
            set input [[$driver findITerm A] getNet]
            set output [[$driver findITerm X] getNet]
            if {[llength [$input getITerms]] == 2 && ![llength [$input getBTerms]]
                && ![llength [$output getBTerms]]} {
                set name  [$driver getName]
                set delay [expr {[clock_pin_arrival [get_pins $name/X]] - [clock_pin_arrival [get_pins $name/A]]}]
                set below [sink_arrivals [sinks_below $output $sinks]]
                if {[tcl::mathfunc::min {*}$below] - $delay >= $earliest} {
                    set chosen $driver
                    break
                }
            }
            set net $input
        }
        if {$chosen eq "NULL"} {
            puts [format "late branches: no removable buffer above %s (%.3f ns)" [get_full_name $late_pin] $latest]
            break
        }
        set input  [[$chosen findITerm A] getNet]
        set output [[$chosen findITerm X] getNet]
        set loads  [lmap iterm [$output getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        # The buffer's driver then drives its loads' wire too, so the gain
        # is less than the buffer's delay: a removal that leaves the sink
        # no earlier is undone, and the walk stops there.
        set name     [$chosen getName]
        set master   [$chosen getMaster]
        set location [$chosen getLocation]
        set orient   [$chosen getOrient]
        set net_name [$output getName]
        odb::dbInst_destroy $chosen
        foreach iterm $loads {
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        estimate_parasitics -placement
        set now [clock_pin_arrival $late_pin]
        if {$now >= $latest} {
            set block  [ord::get_db_block]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setOrient $orient
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block $net_name]
            $output setSigType CLOCK
            foreach iterm $loads {
                $iterm connect $output
            }
            [$buffer findITerm A] connect $input
            [$buffer findITerm X] connect $output
            estimate_parasitics -placement
            puts [format "late branches: %s kept, %s would arrive at %.3f ns, not before %.3f ns" \
                $name [get_full_name $late_pin] $now $latest]
            break
        }
        puts [format "late branches: %s out (%.3f ns), %d loads, %s from %.3f to %.3f ns, earliest %.3f ns" \
            $name $delay [llength $loads] [get_full_name $late_pin] $latest $now $earliest]
        incr removed
    }
    set arrivals [sink_arrivals [dict values $sinks]]
    puts [format "late branches: %d buffers out, sinks from %.3f to %.3f ns, spread %.3f ns (target %.2f)" \
        $removed [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $clock_spread_target]
}

# ----------------------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------------------
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

set late [report_clock_insertion $out_dir/4_1_cts_clock.rpt]
puts [exec cat $out_dir/4_1_cts_clock.rpt]
if {$late} {
    error "$late macro clock pins arrive after the flops that capture their read data"
}

save_checkpoint 4_1_cts
