# ============================================================================
# final.tcl    Fill, final views and extracted timing of tororo_corr
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 5_2_route {slow fast}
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
save_checkpoint 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report $out_dir/6_final_timing.rpt
set channel [open $report w]
close $channel
foreach mode $modes {
    set ::clock_tree_built 1
    read_mode $mode
    set channel [open $report a]
    puts $channel "Mode $mode, extracted parasitics"
    close $channel
    foreach corner {slow fast} {
        report_worst_slack -max -corner $corner >> $report
        report_tns -corner $corner >> $report
        report_worst_slack -min -corner $corner >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
}

source flow/tororo_corr/clock_measure.tcl
nominal
insertion_report $out_dir/6_final_clock.rpt
tee -quiet -file $out_dir/6_final_area.rpt {report_design_area}
tee -quiet -append -file $out_dir/6_final_area.rpt {report_cell_usage}
