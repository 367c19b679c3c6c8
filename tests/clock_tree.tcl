# ============================================================================
# clock_tree.tcl    Insertion delay and skew through both levels
# ============================================================================

# Run from the project's root on databases with clock trees (4_cts or later):
#   env STAGE=4_cts CORNER=slow sta -no_init -exit tests/clock_tree.tcl
# CLOCK_WINDOW="4.6 5.0" narrows the window of insertion delay. The report
# goes to build/checks/clock/STAGE_CORNER/.

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The specification's window and skew. A window given on the command line
# may only be narrower.
set window_low  4.4
set window_high 5.1
set skew_limit  0.7

if {[info exists ::env(CLOCK_WINDOW)]} {
    if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $::env(CLOCK_WINDOW) -> low high]
        || ![string is double $low] || ![string is double $high]} {
        fail "CLOCK_WINDOW must be two times in ns, not '$::env(CLOCK_WINDOW)'"
    }
    if {$low < $window_low || $high > $window_high || $low > $high} {
        fail "CLOCK_WINDOW $low to $high ns is not inside $window_low to $window_high ns"
    }
    set window_low  $low
    set window_high $high
}

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------
set ::flat_session_only 1
source tests/flat_timing.tcl

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

if {!$::clock_tree_built} {
    fail "the $stage databases have no clock tree: the clock port nets drive\
        [join [dict values $clock_loads] {, }] cells (top, u_part0 to u_part3).\
        Run on 4_cts or a later stage."
}

set report_dir build/checks/clock/${stage}_$corner[expr {$part_level eq "corr_part" ? "" : "_$part_level"}]
file mkdir $report_dir

# Arrivals of the rising clock edge, early and late. The insertion delay of
# a sink is taken midway, so the 5% derates do not count as skew.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc edge_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
        fail "no clock edge reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
set sinks [all_registers -clock_pins]
if {[llength $sinks] == 0} {
    fail "no register clock pins found"
}

set insertion {}
set table [open $report_dir/sinks.txt w]
puts $table [format "%-60s %8s %8s %8s" sink early late midway]
foreach pin $sinks {
    set early [edge_arrival $pin min]
    set late  [edge_arrival $pin max]
    set middle [expr {($early + $late) / 2.0}]
    dict set insertion $pin $middle
    puts $table [format "%-60s %8.3f %8.3f %8.3f" [get_full_name $pin] $early $late $middle]
}
close $table

set values  [dict values $insertion]
set lowest  [tcl::mathfunc::min {*}$values]
set highest [tcl::mathfunc::max {*}$values]
set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew    [expr {$highest - $lowest}]

set failures {}
puts [format "clock_tree: %d sinks, insertion min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
    [llength $values] $lowest $highest $mean $skew]
if {$lowest < $window_low || $highest > $window_high} {
    lappend failures [format "insertion delay %.3f to %.3f ns is outside %.2f to %.2f ns" \
        $lowest $highest $window_low $window_high]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns is over %.2f ns" $skew $skew_limit]
}

# Each level's sinks, to show where the spread comes from
foreach level {top u_part0 u_part1 u_part2 u_part3} {
    set own {}
    dict for {pin value} $insertion {
        set name [get_full_name $pin]
        if {($level eq "top" && ![string match u_part*/* $name]) || [string match $level/* $name]} {
            lappend own $value
        }
    }
    if {[llength $own] == 0} {
        fail "no sinks in $level"
    }
    puts [format "clock_tree:   %-8s %6d sinks, %.3f to %.3f ns" $level [llength $own] \
        [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}

# ----------------------------------------------------------------------------
# Accumulator macros against their read registers
# ----------------------------------------------------------------------------
# The read data goes straight into registers at the macro pins. Those
# registers are found by following each data output through buffers and
# delay cells up to the first register input.
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
set clock_pins {}
foreach pin $sinks {
    dict set clock_pins [get_full_name $pin] $pin
}

proc capture_clocks {output} {
    global data_pins clock_pins
    set found {}
    set frontier [list $output]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach driver $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
                if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
                    continue
                }
                set cell [get_cells -of_objects $load]
                if {[dict exists $data_pins [get_full_name $load]]} {
                    foreach pin [get_pins -of_objects $cell] {
                        if {[dict exists $clock_pins [get_full_name $pin]]} {
                            dict set found [get_full_name $pin] [dict get $clock_pins [get_full_name $pin]]
                        }
                    }
                } else {
                    foreach pin [get_pins -of_objects $cell] {
                        if {[get_property $pin direction] eq "output"} {
                            lappend next $pin
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
if {[llength $macros] != 12} {
    fail "found [llength $macros] accumulator macros, expected 12"
}

set table [open $report_dir/macros.txt w]
puts $table [format "%-50s %8s %8s %8s %6s" macro clock capture margin flops]
set late_macros 0
foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/A_CLK]
    set captures {}
    foreach output [get_pins $name/A_DOUT*] {
        foreach pin [capture_clocks $output] {
            dict set captures [get_full_name $pin] $pin
        }
    }
    if {[dict size $captures] == 0} {
        fail "no register captures the read data of $name"
    }
    set macro_time [dict get $insertion $clock_pin]
    set earliest {}
    foreach pin [dict values $captures] {
        set time [dict get $insertion $pin]
        set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
    }
    set margin [expr {$earliest - $macro_time}]
    puts $table [format "%-50s %8.3f %8.3f %8.3f %6d" $name $macro_time $earliest $margin [dict size $captures]]
    puts [format "clock_tree:   %-45s clock %.3f ns, read registers from %.3f ns (%d)" \
        $name $macro_time $earliest [dict size $captures]]
    if {$margin < 0} {
        incr late_macros
    }
}
close $table
if {$late_macros > 0} {
    lappend failures "$late_macros accumulator macros are clocked after their read registers"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "clock_tree: FAIL $stage $corner: [join $failures {, }]"
    exit 1
}
puts "clock_tree: PASS $stage $corner"
