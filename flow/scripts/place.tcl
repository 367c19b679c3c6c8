# ============================================================================
# place.tcl    Electrical repair, legal placement and reports
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 3_1_gplace slow
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both modes hold scan_en by case analysis, and buffer_ports and
# repair_design pass over a constant net. The enable's tree to every scan
# flop and clock gate is built with the case lifted, and the SDC is read
# again afterwards.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
read_mode func

# ----------------------------------------------------------------------------
# Pin diodes
# ----------------------------------------------------------------------------
# The clock pin gets none: the tree builder's latency balancing stops on a
# diode at the clock root (signal 11 in LatencyBalancer::buildGraph). The
# top drives that pin from a tap buffer beside it.
if {[info exists pin_diode]} {
    set clock_ports [lmap clock [dict get $spec clocks] {dict get $clock port}]
    set block  [ord::get_db_block]
    set diode  [[ord::get_db] findMaster $pin_diode]
    set core   [$block getCoreArea]
    set guarded 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [$bterm getName] in $clock_ports} {
            continue
        }
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
        set inst [odb::dbInst_create $block $diode pin_diode_[incr guarded]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
    }
    puts "pin diodes: $guarded inputs guarded"
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $out_dir/3_place_timing.rpt
tee -quiet -file $out_dir/3_place_area.rpt {report_design_area}
tee -quiet -append -file $out_dir/3_place_area.rpt {report_cell_usage}
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel "Slew, capacitance and fanout violators (none listed when clean):"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 3_place
write_def $out_dir/3_place.def
