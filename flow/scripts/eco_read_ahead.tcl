# ============================================================================
# eco_read_ahead.tcl    Read-ahead ECO on the routed partition
# ============================================================================

# The netlist change of eco/part_accum_read_ahead.patch, made by hand on the
# frozen partition's final database. Every object is found by its register
# or port name, and each rewired pin is checked against the net it held
# before, so a database that differs from the expected one stops the stage.

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
set frozen_dir build/corr_part
read_db $frozen_dir/6_final.odb
read_libs $repair_corners
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
set db    [ord::get_db]
set block [ord::get_db_block]
remove_fillers

proc read_timing {mode} {
    global repair_corners frozen_dir
    read_mode $mode
    estimate_parasitics -placement
    foreach corner $repair_corners {
        read_spef -corner $corner $frozen_dir/6_final_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Lookups and edits
# ----------------------------------------------------------------------------
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc register {name} {
    foreach suffix {$_DFF_P_ $_SDFF_PN0_} {
        set inst [[ord::get_db_block] findInst [escaped $name]$suffix]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no register $name"
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc move_pin {inst pin expected net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $expected} {
        error "eco: [$inst getName]/$pin is on [[$iterm getNet] getName], not [$expected getName]"
    }
    $iterm disconnect
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

# A new cell starts on top of the cell it belongs beside, and legalisation
# moves it to the nearest free sites.
proc new_cell {master name near pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

# The pins that a net reaches through buffers and hold delay cells.
# Antenna diodes are not loads.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_antenna* $master]} {
            continue
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set found [concat $found [sinks [pin_net [$iterm getInst] X]]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# The highest pin under a net whose branch reaches one given sink and no
# other. Moving that pin moves the sink with its buffers and hold delay,
# and leaves the other sinks where they are.
proc branch_pin {net target} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {$iterm eq $target} {
            return $iterm
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            continue
        }
        set below [sinks [pin_net $inst X]]
        if {[lsearch -exact $below $target] < 0} {
            continue
        }
        if {[llength $below] == 1} {
            return $iterm
        }
        return [branch_pin [pin_net $inst X] $target]
    }
    error "eco: [$net getName] does not reach [[$target getInst] getName]/[[$target getMTerm] getName]"
}

# The net that a chain of buffers starts from
proc logic_root {net} {
    set driver [net_driver $net]
    while {[string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set net [pin_net [$driver getInst] A]
        set driver [net_driver $net]
    }
    return $net
}

# The scan input that a register's output reaches, or for the last register
# of a chain, the output buffer of its scan_out port.
proc scan_sink {register} {
    set found {}
    foreach iterm [sinks [pin_net $register Q]] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    if {[llength $found] == 0} {
        foreach iterm [[pin_net $register Q] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
                continue
            }
            foreach port [[pin_net $inst X] getBTerms] {
                if {[string match scan_out* [$port getName]]} {
                    lappend found $iterm
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "eco: [$register getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

set eco_cells {}
set scan_new {}
set tie_count 0
set tie_net NULL
proc reset_tie {near} {
    global tie_count tie_net
    if {$tie_count % 8 == 0} {
        set tie_net [new_net eco_tie_hi_net_$tie_count]
        new_cell sg13g2_tiehi eco_tie_hi_$tie_count $near [list L_HI $tie_net]
    }
    incr tie_count
    return $tie_net
}

# A net's signature lists its pins with their cells' masters and places.
# A net whose signature changes, or that is new, loses its wires and is
# routed again.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]

set report $out_dir/5_route_eco.rpt
set channel [open $report w]
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# The incremental global route routes the nets that are made or changed
# after it starts, so it starts ahead of the change. No cell may be removed
# while it runs: run E1 removed three idle delay cells, and the antenna
# repair then read one of them and crashed.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Segment read one stage earlier
# ----------------------------------------------------------------------------
# port_read took issue_start and read_valid's next state, port_addr took
# issue_addr. Each now takes the register input one stage ahead.
set port_read   [register u_accum.port_read]
set issue_valid [register u_accum.issue_valid]
set issue_start [register u_accum.issue_start]
set read_valid  [register u_accum.read_valid]
set read_term   [net_driver [pin_net $port_read D]]
set read_gate   [$read_term getInst]
if {[[$read_gate getMaster] getName] ne "sg13g2_a21o_1"} {
    error "eco: port_read's input is [[$read_gate getMaster] getName]"
}
move_pin $read_gate A1 [pin_net $issue_start Q] [pin_net $issue_start D]
move_pin $read_gate A2 [pin_net $read_valid D] [pin_net $issue_valid D]

for {set bit 0} {$bit < 9} {incr bit} {
    set port_addr  [register u_accum.port_addr\[$bit\]]
    set issue_addr [register u_accum.issue_addr\[$bit\]]
    set select     [[net_driver [pin_net $port_addr D]] getInst]
    if {[[$select getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2}} {
        error "eco: port_addr\[$bit\]'s input is [[$select getMaster] getName]"
    }
    move_pin $select A0 [pin_net $issue_addr Q] [pin_net $issue_addr D]
}

# ----------------------------------------------------------------------------
# Patch flag
# ----------------------------------------------------------------------------
# Set when the port writes the word that the stage's read has just read.
# The address and write enable are taken where the logic drives them, ahead
# of the buffers that run to the macro pins, so that no macro pin's net is
# routed again. The write enable there is the inverse of the macro's.
set read_start [register u_accum.read_start]
set macro      [instance u_accum.g_macro\[0\].u_sram.u_macro]
set write_gate [[net_driver [logic_root [pin_net $macro A_WEN]]] getInst]
if {![string match sg13g2_inv* [[$write_gate getMaster] getName]]} {
    error "eco: the macros' write enable comes from [[$write_gate getMaster] getName]"
}
set no_write [logic_root [pin_net $write_gate A]]
set equal {}
for {set bit 0} {$bit < 9} {incr bit} {
    set read_addr [register u_accum.read_addr\[$bit\]]
    set net [new_net u_accum.eco_addr_equal\[$bit\]]
    new_cell sg13g2_xnor2_1 u_accum.eco_addr_equal_$bit $read_addr \
        [list A [logic_root [pin_net $macro A_ADDR\[$bit\]]] B [pin_net $read_addr Q] Y $net]
    lappend equal $net
}
set terms [concat $equal [list [pin_net $read_valid Q] [pin_net $read_start Q]]]
set groups {}
foreach {first count} {0 4 4 4 8 3} {
    set net [new_net u_accum.eco_patch_group_$first]
    set pins {}
    foreach pin [lrange {A B C D} 0 [expr {$count - 1}]] term [lrange $terms $first [expr {$first + $count - 1}]] {
        lappend pins $pin $term
    }
    new_cell sg13g2_and${count}_1 u_accum.eco_patch_term_$first $read_valid [concat $pins [list X $net]]
    lappend groups $net
}
set patch_terms [new_net u_accum.eco_patch_terms]
new_cell sg13g2_and3_1 u_accum.eco_patch_all $read_valid \
    [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] X $patch_terms]
set patch_next [new_net u_accum.eco_patch_next]
new_cell sg13g2_nor2b_1 u_accum.eco_patch_write $read_valid \
    [list A $no_write B_N $patch_terms Y $patch_next]

# The flag's register joins the least loaded leaf of its neighbours' clock.
set patch_clock NULL
foreach name {read_valid read_start read_done fetch_valid fetch_start port_read} {
    set net [pin_net [register u_accum.$name] CLK]
    if {$patch_clock eq "NULL" || [llength [$net getITerms]] < [llength [$patch_clock getITerms]]} {
        set patch_clock $net
    }
}
if {[llength [$patch_clock getITerms]] > $max_fanout} {
    error "eco: every leaf near the read stage drives $max_fanout registers"
}
set patch_q [new_net u_accum.read_patch]
set read_patch [new_cell sg13g2_sdfrbpq_1 {u_accum.read_patch$_DFF_P_} $read_valid \
    [list D $patch_next Q $patch_q CLK $patch_clock SCE [pin_net $read_valid SCE] \
          RESET_B [reset_tie $read_valid]]]
lappend scan_new $read_patch $read_valid

# ----------------------------------------------------------------------------
# Hold register clock
# ----------------------------------------------------------------------------
# The hold register's gate sits beside the read register's and takes the
# same clock. Its tree copies the read register's, buffer for buffer, so
# both registers see the same latency.
set read_clock_gate [instance u_accum.u_read_gate.u_cell]
set read_enable     [[net_driver [pin_net $read_clock_gate GATE] ] getInst]
if {[[$read_enable getMaster] getName] ne "sg13g2_nand2b_1"} {
    error "eco: the read gate's enable is [[$read_enable getMaster] getName]"
}
set run_net     [pin_net $read_enable B]
set fetch_valid [register u_accum.fetch_valid]
set fetch_start [register u_accum.fetch_start]
set fetch_low   [new_net u_accum.eco_fetch_low]
new_cell sg13g2_nand2_1 u_accum.eco_fetch_nand $read_clock_gate \
    [list A [pin_net $fetch_valid Q] B [pin_net $fetch_start Q] Y $fetch_low]
set hold_enable [new_net u_accum.u_hold_gate.enable]
new_cell sg13g2_nand2_1 u_accum.eco_hold_enable $read_clock_gate \
    [list A $fetch_low B $run_net Y $hold_enable]
set hold_root [new_net u_accum.hold_clk]
new_cell sg13g2_slgcp_1 u_accum.u_hold_gate.u_cell $read_clock_gate \
    [list CLK [pin_net $read_clock_gate CLK] SCE [pin_net $read_clock_gate SCE] \
          GATE $hold_enable GCLK $hold_root]

set twin_of [dict create [[pin_net $read_clock_gate GCLK] getName] $hold_root]
set pending [list [pin_net $read_clock_gate GCLK]]
set clock_buffers 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        set output [pin_net $inst X]
        set name [string map {read_clk hold_clk} [$output getName]]
        set twin [new_net [string map {\\ {}} $name]]
        new_cell [[$inst getMaster] getName] [string map {read_clk hold_clk \\ {}} [$inst getName]] $inst \
            [list A [dict get $twin_of [$net getName]] X $twin]
        dict set twin_of [$output getName] $twin
        lappend pending $output
        incr clock_buffers
    }
}

# ----------------------------------------------------------------------------
# Hold register
# ----------------------------------------------------------------------------
# Each bit takes the read data, or the word written in the cycle after the
# read, and feeds the start-value select in place of the read register.
set patched_starts 0
for {set bit 0} {$bit < 192} {incr bit} {
    set read_word [register u_accum.read_word\[$bit\]]
    set last_word [register u_accum.last_word\[$bit\]]
    set dump_word [register dmp_data\[$bit\]]
    set read_q    [pin_net $read_word Q]

    set starts {}
    foreach iterm [sinks $read_q] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[$iterm getInst] eq $dump_word && [[$iterm getMTerm] getName] eq "D"} {
            continue
        }
        lappend starts $iterm
    }
    if {[llength $starts] != 1} {
        error "eco: read_word\[$bit\] feeds [llength $starts] start-value cells"
    }

    set hold_d [new_net u_accum.eco_hold_next\[$bit\]]
    new_cell sg13g2_mux2_1 u_accum.eco_hold_select_$bit $read_word \
        [list A0 $read_q A1 [pin_net $last_word Q] S $patch_q X $hold_d]
    set hold_q [new_net u_accum.hold_word\[$bit\]]
    set hold_clock [dict get $twin_of [[pin_net $read_word CLK] getName]]
    set hold_word [new_cell sg13g2_sdfrbpq_1 u_accum.hold_word\[$bit\]\$_DFF_P_ $read_word \
        [list D $hold_d Q $hold_q CLK $hold_clock SCE [pin_net $read_word SCE] \
              RESET_B [reset_tie $read_word]]]
    lappend scan_new $hold_word $read_word

    set start [branch_pin $read_q [lindex $starts 0]]
    $start disconnect
    $start connect $hold_q
    incr patched_starts
}
# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top level adds about 70 flops of its own to each partition chain, and
# a chain may hold 500, so the new registers are shared out until every
# chain is within one register of the others. A register joins its
# neighbour's chain while that chain has room, else the chain with the
# most room. Each chain takes its new registers as one run, in the order of
# a nearest-neighbour walk, after the member nearest to them.
proc chain_members {chain} {
    set members {}
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next {}
        foreach iterm [sinks $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] != 1} {
            error "eco: chain $chain branches after [$net getName]"
        }
        lappend members [lindex $next 0]
        set net [pin_net [lindex $next 0] Q]
    }
    return $members
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set chain_of {}
set lengths {}
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [chain_members $chain]
    dict set chain_list $chain $members
    dict set lengths $chain [llength $members]
    foreach inst $members {
        dict set chain_of $inst $chain
    }
    incr total [llength $members]
}
set limit [expr {($total + [llength $scan_new] / 2 + $scan_chains - 1) / $scan_chains}]

set assigned {}
foreach {new neighbour} $scan_new {
    set chain [dict get $chain_of $neighbour]
    if {[dict get $lengths $chain] >= $limit} {
        foreach {other length} $lengths {
            if {$length < [dict get $lengths $chain]} {
                set chain $other
            }
        }
    }
    if {[dict get $lengths $chain] >= $limit} {
        error "eco: no chain has room for [$new getName]"
    }
    dict incr lengths $chain
    dict lappend assigned $chain $new
}

foreach {chain news} $assigned {
    set sum_x 0
    set sum_y 0
    foreach new $news {
        lassign [$new getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $news]}]
    set centre_y [expr {$sum_y / [llength $news]}]
    set anchor {}
    foreach member [dict get $chain_list $chain] {
        if {$anchor eq {} || [distance $member $centre_x $centre_y] < [distance $anchor $centre_x $centre_y]} {
            set anchor $member
        }
    }

    set moved [branch_pin [pin_net $anchor Q] [scan_sink $anchor]]
    set previous $anchor
    set left $news
    while {[llength $left] > 0} {
        set nearest 0
        lassign [$previous getLocation] previous_x previous_y
        for {set index 1} {$index < [llength $left]} {incr index} {
            if {[distance [lindex $left $index] $previous_x $previous_y]
                < [distance [lindex $left $nearest] $previous_x $previous_y]} {
                set nearest $index
            }
        }
        set new [lindex $left $nearest]
        set left [lreplace $left $nearest $nearest]
        [$new findITerm SCD] connect [pin_net $previous Q]
        set previous $new
    }
    $moved disconnect
    $moved connect [pin_net $previous Q]
}

set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %7s  %-50s %s" chain length first last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [chain_members $chain]
    puts $report [format "%-6d %7d  %-50s %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "eco: [llength [dict keys $chain_of]] scan flops before, chains now of [join [dict values $lengths] {, }]"

# A net named like a cell makes the SPEF's internal nodes read as that
# cell's pins, and a netlist reader refuses it.
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$block findInst [$net getName]] ne "NULL"} {
            error "eco: net [$net getName] has the name of a cell"
        }
    }
}

puts "eco: [llength $eco_cells] cells added, $clock_buffers clock buffers copied, $patched_starts start-value pins moved"

global_connect

# ----------------------------------------------------------------------------
# Legalisation and repair
# ----------------------------------------------------------------------------
# Only the new cells, and those that the repair adds or resizes, move.
proc legalise {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0
            && ![info exists ::repaired([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalise

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
read_timing func
repair_design -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
read_timing shift
repair_timing -hold -hold_margin $eco_hold_margin
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin -cap_margin 20
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        set repaired($name) 1
    }
}
legalise
read_timing func
puts $channel ""
puts $channel "After the netlist change and repair, estimated on the placement (ns)"
foreach mode {shift func} {
    read_timing $mode
    report_slack_summary $channel $mode
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires; the rest stay.
set after [net_signatures]
set rerouted 0
foreach {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/5_route_congestion.rpt

set_thread_count $route_thread_count
detailed_route -output_drc $out_dir/5_route_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1
    detailed_route -output_drc $out_dir/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/5_route_antennas.rpt
set_thread_count $thread_count

if {![design_is_routed -verbose]} {
    error "nets are left unrouted"
}
puts $channel ""
puts $channel "Cells added by the ECO: [llength $eco_cells], clock buffers copied: $clock_buffers"
puts $channel "Cells added or resized by the repair: [array size repaired]"
puts $channel "Nets routed again: $rerouted"
close $channel

global_connect
report_design_area
save_checkpoint 5_route
