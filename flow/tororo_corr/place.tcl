# ============================================================================
# place.tcl    Repair, legal placement and reports of tororo_corr
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 3_1_gplace slow
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, and buffer_ports and
# repair_design leave a constant net alone. It is released for the
# electrical repair so that it gets its port buffer and fanout tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
read_mode func
estimate_parasitics -placement

# Setup repair at once, because the port paths into the partitions' input
# registers and from out_ready leave little of the period.
repair_timing -setup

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
report_design_area > $out_dir/3_place_area.rpt
report_cell_usage -file $out_dir/3_place_cells.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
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
