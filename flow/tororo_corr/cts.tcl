# ============================================================================
# cts.tcl    Clock trunk, tree and balance of tororo_corr
# ============================================================================

# The tree builder finds no cell for its balancing loads in a session with
# several corners, so the tree is built at the slow corner alone.
source flow/scripts/load.tcl
load_checkpoint 3_place slow
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

source flow/tororo_corr/clock_measure.tcl

# ----------------------------------------------------------------------------
# Trunk, branches and taps
# ----------------------------------------------------------------------------
source flow/tororo_corr/clock_trunk.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set tap_nets {}
foreach net [concat $leaf_nets $gated_nets] {
    lappend tap_nets [$net getName]
}
clock_tree_synthesis -clk_nets [join $tap_nets " "] \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -library $cts_library \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance

set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
proc group_means {} {
    global balance_groups
    set means {}
    foreach {group entry} $balance_groups {
        set values {}
        foreach pin [lindex $entry 1] {
            lappend values [arrival $pin]
        }
        dict set means $group [mean $values]
    }
    return $means
}

proc stages_for {deficit delay} {
    return [expr {max(0, int(floor($deficit / $delay + 0.25)))}]
}

# Arrivals are read on a legal placement, since legalising moves the new
# stages by up to a few tens of um.
proc settle {} {
    detailed_placement
    estimate_parasitics -placement
}

settle
nominal

# Groups and sides first, since each round can only add delay: the common
# delay goes in once they agree, or it would be overshot.
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set added 0

    # Every group of registers to the latest group
    set means [group_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach {group value} $means {
        set count [stages_for [expr {$latest - $value}] $clock_stage_delay]
        delay_before [lindex [dict get $balance_groups $group] 0] $count $clock_stage_cell
        incr added $count
    }
    settle

    # Top registers to the partitions' registers, on whichever side is early
    set part_mean [expr {[mean [part_arrivals]] + $part_latency}]
    set top_mean  [mean [top_arrivals]]
    set count [stages_for [expr {abs($part_mean - $top_mean)}] $clock_stage_delay]
    if {$top_mean < $part_mean} {
        foreach {side iterm} $branch_roots {
            delay_before $iterm $count $clock_stage_cell
        }
    } else {
        foreach {name iterm} $part_taps {
            delay_before $iterm $count $clock_stage_cell
        }
    }
    incr added $count
    settle

    puts [format "cts: round %d, %d stages added, top %.3f, partitions %.3f ns" \
              $round $added $top_mean $part_mean]
    if {$added == 0} {
        break
    }
}

# Common delay at the trunk's foot, to bring the middle of the insertion
# range to the middle of the window: coarse stages first, then fine ones
# one at a time until the rest is under half a stage.
proc insertion_middle {} {
    global part_latency_min part_latency_max
    set parts [part_arrivals]
    set tops  [top_arrivals]
    set earliest [expr {min([tcl::mathfunc::min {*}$tops], [tcl::mathfunc::min {*}$parts] + $part_latency_min)}]
    set latest   [expr {max([tcl::mathfunc::max {*}$tops], [tcl::mathfunc::max {*}$parts] + $part_latency_max)}]
    return [expr {($earliest + $latest) / 2}]
}

set middle [expr {([lindex $clock_window 0] + [lindex $clock_window 1]) / 2}]
set count [stages_for [expr {$middle - [insertion_middle]}] $clock_common_delay]
delay_before $trunk_first $count $clock_common_cell
settle
puts "cts: $count common stages of $clock_common_cell"
for {set step 0} {$step < 2 * $clock_common_delay / $clock_stage_delay} {incr step} {
    if {$middle - [insertion_middle] < $clock_stage_delay / 2} {
        break
    }
    delay_before $trunk_first 1 $clock_stage_cell
    settle
}
puts [format "cts: %d common stages of %s, insertion centred at %.3f ns" \
          $step $clock_stage_cell [insertion_middle]]

insertion_report $out_dir/4_1_cts_clock.rpt

# ----------------------------------------------------------------------------
# Fixed tree
# ----------------------------------------------------------------------------
# Every cell that drives a clock net, clock gates included, is fixed where
# it was balanced, so that later legalisation moves only the logic.
set fixed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setPlacementStatus FIRM
            incr fixed
        }
    }
}
foreach net $gated_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
            [$iterm getInst] setPlacementStatus FIRM
            incr fixed
        }
    }
}
puts "cts: $fixed clock cells fixed"

read_mode func
check_placement
report_design_area
save_checkpoint 4_1_cts
