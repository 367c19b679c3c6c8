# ============================================================================
# settings.tcl    Flow settings of the partition corr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
set thread_count        4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The platform's list. The scan clock gate is instantiated by hand in the
# clock_gate wrapper, so dont_use only keeps the tools from adding more. The
# I/O library is never read, so no pad can stand in for a buffer.
set dont_use            {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth_blackboxes    {}
set abc_driver          sg13g2_buf_4
set abc_load_ff         6.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization  0.53
# Clock tree, repair and hold buffers, as a share of the scan netlist's area
set buffer_allowance    0.15
# Delay cells at macro inputs that must meet 1.05 ns of hold at the slow corner
set hold_inputs         250
set hold_cells_per_input 3
set hold_cell           sg13g2_dlygate4sd3_1

set core_margin_x       4.80
set core_margin_y       3.78
set macro_halo          10.0
set neck_width          160.0
set pin_span            150.0

set signal_layers       {Metal2 Metal5}
set supply_top_layer    TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains         8
set scan_max_length     500
set scan_twins {
    sg13g2_dfrbpq_1     sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2     sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1      sg13g2_sdfrbp_1
    sg13g2_dfrbp_2      sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density       0.62
set timing_driven       1
