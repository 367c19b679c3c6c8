# ============================================================================
# final.tcl    Fill, final views and extracted timing of tororo_corr
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/reports.tcl
load_checkpoint 5_6_fanout {slow fast}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells break M1.b beside routed wires.
filler_placement $fill_cells
check_placement
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
# A SPEF reader takes NAME:N for a pin when an instance is also called
# NAME, and drops the net's parasitics. Nets named after an instance are
# renamed before any view is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their instances"

save_checkpoint 6_final
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
write_parasitics 6_final

# Port loads set by the SDC are timed wrongly until the parasitics are read
# again, so each mode reads them after its SDC.
set ::clock_tree_built 1
set report $out_dir/6_final_timing.rpt
set channel [open $report w]
puts $channel "Slack with extracted parasitics (ns)"
foreach mode {shift func} {
    read_mode $mode
    read_parasitics 6_final {slow fast}
    report_slack_summary $channel $mode
}
close $channel
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

source flow/tororo_corr/clock_measure.tcl
nominal
insertion_report $out_dir/6_final_clock.rpt
tee -quiet -file $out_dir/6_final_area.rpt {report_design_area}
tee -quiet -append -file $out_dir/6_final_area.rpt {report_cell_usage}
