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
