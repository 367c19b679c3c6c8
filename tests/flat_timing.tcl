# ============================================================================
# flat_timing.tcl    Flat timing of the top and its four partitions
# ============================================================================

# Run from the project's root, one session a mode and corner:
#   env STAGE=3_place MODE=func CORNER=slow sta -no_init -exit tests/flat_timing.tcl
# The netlists come from tests/scan_shift/write_views.tcl, and so do the
# parasitics unless the flow extracted its own. PART_SDC names another
# source of the partition's budgets. Reports go to build/checks/flat/.

proc fail {message} {
    puts "flat_timing: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {STAGE FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
set stage $::env(STAGE)
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift}} {
    fail "MODE must be func or shift, not $mode"
}

set cell_libraries {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
# The kit's SRAM views are characterised at -55 C for the fast corner.
set sram_corners {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
if {![dict exists $cell_libraries $corner]} {
    fail "CORNER must be slow or fast, not $corner"
}

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_libraries $corner].lib \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_corners $corner].lib \
    $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get $sram_corners $corner].lib]

# Each level's own extraction for the corner is taken where the flow wrote
# one (build/LEVEL/STAGE_CORNER.spef), else the parasitics of the views.
# PART_LEVEL names another build of the partition, such as an ECO's.
set part_level   corr_part
if {[info exists ::env(PART_LEVEL)]} {
    set part_level $::env(PART_LEVEL)
}
set view_dir     build/checks/views
set part_netlist $view_dir/${part_level}_${stage}_timing.v
set top_netlist  $view_dir/tororo_corr_${stage}_timing.v
foreach level [list $part_level tororo_corr] {
    set spef($level) build/$level/${stage}_$corner.spef
    if {![file exists $spef($level)]} {
        set spef($level) $view_dir/${level}_$stage.spef
    }
    puts "flat_timing: $level parasitics from $spef($level)"
}
set part_spef    $spef($part_level)
set top_spef     $spef(tororo_corr)
set top_sdc      flow/sdc/tororo_corr_$mode.sdc
set part_sdc     flow/sdc/corr_part_$mode.sdc
if {[info exists ::env(PART_SDC)]} {
    set part_sdc $::env(PART_SDC)
}
set partitions   {u_part0 u_part1 u_part2 u_part3}

foreach file [concat $libraries [list $part_netlist $part_spef $top_netlist $top_spef $top_sdc $part_sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

set report_dir build/checks/flat/${stage}_${mode}_$corner[expr {$part_level eq "corr_part" ? "" : "_$part_level"}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are linked as their own netlist, never as their Liberty
# view, so every path through them is timed cell by cell.
foreach file $libraries {
    read_liberty $file
}
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes tororo_corr} message]} {
    fail "tororo_corr does not link: $message"
}
foreach instance $partitions {
    set cells [get_cells -quiet $instance/*]
    if {[llength $cells] < 1000} {
        fail "$instance holds [llength $cells] cells, so it was not linked to the partition's netlist"
    }
}

read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $part_spef
}

# Open outputs (the tree's dummy loads) and nets with a driver alone (the
# phase table's unused read port) carry no parasitics and time nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        set terminals 0
        if {$pin ne ""} {
            set net [$pin net]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                set net NULL
            }
            set terminals 1
        } else {
            fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
        }
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + $terminals > 1} {
            incr unannotated
            puts "flat_timing: no parasitics on the net of $name"
        }
    } elseif {![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] && [string trim $line] ne ""} {
        fail "unexpected line from report_parasitic_annotation: $line"
    }
}
if {$unannotated > 0} {
    fail "$unannotated driven nets have no parasitics"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Before the tree, the clock port drives every register of its level
# directly, and the clock stays ideal.
proc clock_loads {net_name} {
    set count 0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            incr count
        }
    }
    return $count
}

set clock_loads [dict create tororo_corr [clock_loads clk]]
foreach instance $partitions {
    dict set clock_loads $instance [clock_loads $instance/clk]
}
set ::clock_tree_built 1
dict for {level count} $clock_loads {
    if {$count > 16} {
        set ::clock_tree_built 0
    }
}
puts "flat_timing: cells on each level's clock port net: $clock_loads"
puts "flat_timing: clock tree [expr {$::clock_tree_built ? {built, clocks propagated} : {not built, clocks ideal}}]"

read_sdc $top_sdc

if {[info exists ::flat_session_only]} {
    return
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set summary [open $report_dir/summary.txt w]
set failures {}

proc ui {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

foreach side {max min} check {setup hold} {
    set worst [ui [sta::worst_slack_cmd $side]]
    set total [ui [sta::total_negative_slack_cmd $side]]
    set line [format "%-6s %-5s %-5s  WNS %8s ns  TNS %10s ns" $check $mode $corner $worst $total]
    puts "flat_timing: $line"
    puts $summary $line
    if {$worst < 0} {
        lappend failures "$check WNS $worst ns"
    }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        fail "no $check path is timed"
    }
    set end [lindex $ends 0]
    set line [format "%-6s %-5s %-5s  worst %8s ns  from %s  to %s" $check $mode $corner \
        [ui [$end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    puts "flat_timing: $line"
    puts $summary $line
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
set entries {}
set exits {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin name] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend entries $pin
        } else {
            lappend exits $pin
        }
    }
}

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The partition's SDC is run with stand-ins for the timer's commands, which
# record each port's delays, the period and the uncertainties. A command it
# does not know stops the check.
set reader [interp create]
$reader eval {
    set delays {}
    set clock {}
    set tree_reference {-clock core_clk}
    rename source tcl_source
    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            uplevel #0 [list tcl_source $file]
        }
    }
    proc at_mean_arrival {name} {
        return [list -clock $name]
    }
    proc create_clock {args} {
        dict set ::clock period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
        foreach side {setup hold} {
            if {"-$side" in $args} {
                dict set ::clock $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
            }
        }
    }
    proc get_ports {patterns} {
        return [list ports $patterns]
    }
    proc all_inputs {} {
        return [list ports *]
    }
    proc all_outputs {} {
        return [list ports *]
    }
    proc record {direction arguments} {
        set ports [lindex $arguments end]
        if {[lindex $ports 0] ne "ports"} {
            error "delay on something other than ports: $arguments"
        }
        foreach side {max min} {
            if {"-$side" in $arguments} {
                lappend ::delays [list $direction $side \
                    [lindex $arguments [expr {[lsearch $arguments -$side] + 1}]] [lindex $ports 1]]
            }
        }
    }
    proc set_input_delay {args} {
        record input $args
    }
    proc set_output_delay {args} {
        record output $args
    }
    foreach command {get_clocks set_propagated_clock set_timing_derate set_max_fanout current_design
                     set_case_analysis set_load set_driving_cell} {
        proc $command {args} {}
    }
}
if {[catch {$reader eval [list source $part_sdc]} message]} {
    fail "cannot read the budgets in $part_sdc: $message"
}
set budget_delays [$reader eval {set delays}]
set budget_clock  [$reader eval {set clock}]
interp delete $reader
foreach key {period setup hold} {
    if {![dict exists $budget_clock $key]} {
        fail "$part_sdc gives no clock $key"
    }
}
set period [dict get $budget_clock period]

# The last delay that matches a port wins, as in the timer.
proc budget_of {port direction side} {
    global budget_delays
    set found {}
    foreach delay $budget_delays {
        lassign $delay kind delay_side value patterns
        if {$kind ne $direction || $delay_side ne $side} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

# Budgets count from the mean clock arrival at the partition's registers,
# taken midway between early and late as the SDC's reference does. Before
# the tree the reference is the ideal clock edge, as in the partition's SDC.
proc clock_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
        fail "no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

set means {}
foreach instance $partitions {
    dict set means $instance 0.0
}
if {$::clock_tree_built} {
    foreach instance $partitions {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock_pins] {
            if {[string match $instance/* [get_full_name $pin]]} {
                set total [expr {$total + ([clock_arrival $pin min] + [clock_arrival $pin max]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            fail "$instance has no registers"
        }
        dict set means $instance [expr {$total / $count}]
    }
}
puts "flat_timing: mean clock arrival at the partitions' registers (ns): [dict map {instance time} $means {format %.3f $time}]"

# A time of a path, or an empty string where no path is timed
proc path_time {path field} {
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    set value [sta::time_sta_ui [$path $field]]
    if {abs($value) > 1e6} {
        return ""
    }
    return $value
}

# The latest or earliest arrival that a clock launched. An input without a
# delay at the top (scan_en where no case analysis holds it) arrives
# unclocked, and such an arrival counts as none.
proc clocked_arrival {vertex side} {
    set found ""
    foreach edge {rise fall} {
        set iterator [$vertex path_iterator $edge $side]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[regexp {\munclocked\M} [$path tag]]} {
                continue
            }
            set value [path_time $path arrival]
            if {$value ne ""} {
                set found [expr {$found eq "" ? $value : [tcl::mathfunc::$side $found $value]}]
            }
        }
        $iterator finish
    }
    return $found
}

# An input is judged at the cells that it drives inside the partition, an
# output at the cell that drives it. Each margin is positive where flat
# timing is better than the budget.
sta::find_requireds
set table [open $report_dir/port_budgets.txt w]
puts $table [format "%-30s %-4s %-3s %9s %9s %9s  %s" port dir side flat budget margin note]
set worse {}
set untimed {}
set checked 0

# Worst port of each pin group (the port name without its bit index). An
# untimed port outranks any margin, and a margin outranks a held port.
set groups {}
proc note_group {instance port side margin} {
    global groups
    regsub {\[\d+\]$} $port {} group
    set key [list $instance $group]
    set rank [expr {$margin eq "untimed" ? 2 : [string is double -strict $margin] ? 1 : 0}]
    if {[dict exists $groups $key $side]} {
        lassign [dict get $groups $key $side] known_rank known
        if {$known_rank > $rank || ($rank == 1 && $known_rank == 1 && $known <= $margin)} {
            return
        }
    }
    dict set groups $key $side [list $rank $margin $port]
}

foreach instance $partitions {
    set mean [dict get $means $instance]
    foreach pin [concat $entries $exits] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name]} {
            continue
        }
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        set cells {}
        foreach leaf [get_pins -quiet -of_objects [get_nets $name]] {
            if {![get_property $leaf is_hierarchical]
                && [get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
                lappend cells $leaf
            }
        }
        if {[llength $cells] == 0} {
            lappend untimed "$name (no cell inside)"
            foreach side {max min} {
                note_group $instance $port $side untimed
            }
            continue
        }

        foreach side {max min} {
            set budget [budget_of $port $direction $side]
            if {$budget eq ""} {
                fail "$part_sdc gives $port no $side delay"
            }
            set flat {}
            foreach leaf $cells {
                set vertex [lindex [$leaf vertices] 0]
                if {$direction eq "input"} {
                    set arrival [clocked_arrival $vertex $side]
                    if {$arrival eq ""} {
                        continue
                    }
                    set value [expr {$arrival - $mean}]
                } else {
                    # The outside's share: what the top spends after the pin
                    set required [path_time [sta::vertex_worst_slack_path $vertex $side] required]
                    if {$required eq ""} {
                        continue
                    }
                    if {$side eq "max"} {
                        set value [expr {$period + $mean - [dict get $budget_clock setup] - $required}]
                    } else {
                        set value [expr {$mean + [dict get $budget_clock hold] - $required}]
                    }
                }
                set flat [expr {$flat eq "" ? $value : [tcl::mathfunc::$side $flat $value]}]
            }
            # A port held by case analysis has no arrival and needs none. A
            # port that is not held, such as scan_en in a mode without case
            # analysis on it, is compared with its budget like the rest.
            if {$flat eq ""} {
                set logic [sta::pin_sim_logic_value [lindex $cells 0]]
                if {$logic in {0 1}} {
                    puts $table [format "%-30s %-4s %-3s %9s %9.3f %9s  %s" $name \
                        [string range $direction 0 2] $side - $budget - "held at $logic"]
                    note_group $instance $port $side "held at $logic"
                } else {
                    lappend untimed "$name $side (not held, and no clocked arrival)"
                    note_group $instance $port $side untimed
                }
                continue
            }
            set margin [expr {$side eq "max" ? $budget - $flat : $flat - $budget}]
            note_group $instance $port $side $margin
            incr checked
            set note [expr {$margin < 0 ? "worse than budget" : ""}]
            puts $table [format "%-30s %-4s %-3s %9.3f %9.3f %9.3f  %s" $name \
                [string range $direction 0 2] $side $flat $budget $margin $note]
            if {$margin < 0} {
                lappend worse [list $margin $name $side $flat $budget]
            }
        }
    }
}
close $table

set line [format "budget %-5s %-5s  %d port checks, %d worse than budget, %d untimed" \
    $mode $corner $checked [llength $worse] [llength $untimed]]
puts "flat_timing: $line"
puts $summary $line

# Worst port of each group
set lines [list [format "%-8s %-12s %-24s %9s  %-24s %9s" \
    instance group "max worst port" margin "min worst port" margin]]
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key instance group
    set columns {}
    foreach side {max min} {
        if {![dict exists $groups $key $side]} {
            lappend columns - -
            continue
        }
        lassign [dict get $groups $key $side] rank margin port
        if {$rank == 1} {
            lappend columns $port [format %.3f $margin]
        } else {
            lappend columns "$port $margin" -
        }
    }
    lappend lines [format "%-8s %-12s %-24s %9s  %-24s %9s" $instance $group {*}$columns]
}
foreach line $lines {
    puts "flat_timing:   $line"
    puts $summary "  $line"
}
foreach entry [lrange [lsort -real -index 0 $worse] 0 19] {
    lassign $entry margin name side flat budget
    set line [format "  %-30s %-3s flat %7.3f budget %7.3f margin %7.3f" $name $side $flat $budget $margin]
    puts "flat_timing: $line"
    puts $summary $line
}
foreach name $untimed {
    puts "flat_timing: untimed $name"
    puts $summary "  untimed $name"
}
if {[llength $worse] > 0} {
    lappend failures "[llength $worse] partition port checks worse than the budget"
}
if {[llength $untimed] > 0} {
    lappend failures "[llength $untimed] partition ports untimed"
}
if {$checked == 0} {
    fail "no partition port was compared with its budget"
}
close $summary

# ----------------------------------------------------------------------------
# Worst paths across partition pins
# ----------------------------------------------------------------------------
# Reported after the budgets, because the filters of report_checks -through
# stay on the timing graph and would change the arrivals read above.
foreach side {max min} {
    report_checks -path_delay $side -fields {slew cap fanout} -digits 3 > $report_dir/worst_$side.rpt
    report_checks -path_delay $side -through $entries -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $report_dir/into_partitions_$side.rpt
    report_checks -path_delay $side -through $exits -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $report_dir/out_of_partitions_$side.rpt
    report_checks -path_delay $side -through [concat $entries $exits] -group_path_count 10 \
        -format end -digits 3 > $report_dir/across_pins_$side.rpt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
    puts "flat_timing: FAIL $stage $mode $corner: [join $failures {, }]"
    exit 1
}
puts "flat_timing: PASS $stage $mode $corner"
