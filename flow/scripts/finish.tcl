# ============================================================================
# finish.tcl    Fill, final database, netlist and extracted timing
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_3_eco $repair_corners
set ::clock_tree_built 1
read_mode func

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and DEF are
# written first.
save_checkpoint 6_final
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
write_parasitics 6_final

# Port loads set by the SDC are timed wrongly until the parasitics are read
# again, so each mode reads them after its SDC.
set report $out_dir/6_final_timing.rpt
set channel [open $report w]
puts $channel "Slack with extracted parasitics (ns)"
foreach mode {shift func} {
    read_mode $mode
    read_parasitics 6_final $repair_corners
    report_slack_summary $channel $mode
}
close $channel

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_clock_insertion $out_dir/6_final_clock.rpt
tee -quiet -file $out_dir/6_final_area.rpt {report_design_area}
tee -quiet -append -file $out_dir/6_final_area.rpt {report_cell_usage}
puts [exec head -6 $report]
puts [exec cat $out_dir/6_final_clock.rpt]
