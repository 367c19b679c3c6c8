# ============================================================================
# tororo_corr_func.sdc    Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.33 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is static in functional operation: the test controller holds it
# at 0, so its tree to every scan mux, clock gate and partition is not timed
# here. Shift mode leaves it free and times it from its port.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation and design rules
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The chip's first repeater (sg13g2_buf_8, 8 fF) stands within 500 um of
# every output, on 87 fF of signal wire.
set_load 0.095 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The neighbours' trees may be up to 0.7 ns later than this block's mean
# arrival, so input setup budgets grow by 0.7 ns and output hold budgets
# need the data held 0.7 ns longer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Stream from the channelizer, which abuts the west edge
set stream [get_ports {in_valid in_frame in_data[*]}]
set_input_delay  {*}$outside -max 4.0  $stream
set_input_delay  {*}$outside -min 0.0  $stream

# Readout block across the chip, on the east edge
set readout [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$outside -max 4.2  $readout
set_output_delay {*}$outside -min -0.7 $readout
set_input_delay  {*}$outside -max 4.9  [get_ports out_ready]
set_input_delay  {*}$outside -min 0.0  [get_ports out_ready]

# Reset from the chip's reset synchronizer, registered at the west pin
set_input_delay  {*}$outside -max 4.0  [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0  [get_ports rst_n]

# Scan chains from the test controller
set_input_delay  {*}$outside -max 4.0  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.2  [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -0.7 [get_ports {scan_out[*]}]
