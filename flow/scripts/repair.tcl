# ============================================================================
# repair.tcl    Setup and hold repair after the clock tree
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 4_1_cts $repair_corners

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read with the tree in place.
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set report $out_dir/4_cts_timing.rpt
set channel [open $report w]
puts $channel "Slack after the tree, before repair (ns)"
report_slack_summary $channel func
close $channel

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at the slow one and hold at
# both. Hold repair covers the macros' own input holds.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# Shift mode leaves scan_en free, which brings in the hold checks of the
# chains' scan inputs and of the enable itself. The functional mode is read
# again afterwards.
read_mode shift
repair_timing -hold -hold_margin $hold_margin
read_mode func
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set channel [open $report a]
puts $channel ""
puts $channel "Slack after repair (ns)"
read_mode shift
report_slack_summary $channel shift
read_mode func
report_slack_summary $channel func
close $channel

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_clock_insertion $out_dir/4_cts_clock.rpt
tee -quiet -file $out_dir/4_cts_area.rpt {report_design_area}
tee -quiet -append -file $out_dir/4_cts_area.rpt {report_cell_usage}
puts [exec head -12 $report]
puts [exec cat $out_dir/4_cts_clock.rpt]

save_checkpoint 4_cts
