# ============================================================================
# corr_part_common.sdc    Partition constraints shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# On-chip variation and design rules
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Functional mode: scan_en is static at 0 in operation, so its tree to
# every scan flop and clock gate is not held to the 8.33 ns period. Shift
# mode leaves it free and times it from the port against its budget, so
# both states of every scan mux and clock gate are timed there. The timing
# views are written with it free too, so that they carry its arcs.
if {!$scan_shift && ![info exists ::timing_view]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# About 300 um of top-level route and a few gate inputs on every port. The
# timing views are written without the driver, because write_timing_model
# would count it into every arc.
set_load 0.05 [all_inputs]
set_load 0.05 [all_outputs]
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input is registered at the neck and every output leaves a register
# there, so the top's routes get most of the period. Delays count from the
# mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {rst_n smp_* prd_* cfg_* dmp_rd dmp_addr* scan_in*}]
set_input_delay {*}$outside -max $input_arrival $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# The enable fans out to every scan flop and clock gate through a tree of
# four levels or more, so it arrives earlier than the rest.
set_input_delay {*}$outside -max $enable_arrival [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

set data_outputs [get_ports {dmp_valid dmp_data* sts_* scan_out*}]
set_output_delay {*}$outside -max $output_need $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
