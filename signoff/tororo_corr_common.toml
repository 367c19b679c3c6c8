# ============================================================================
# tororo_corr_common.toml    Modes, kit macros and budgets of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/tororo_corr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/tororo_corr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's chains thread the partitions' chains, so each partition's
# scan_in pins are driven by a top flop in the layout and tied in the
# synthesised netlist. With scan_en at 0 the partitions ignore them.
[[inserted]]
hold   = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after floorplanning and are stitched after global placement, through the partitions' chains"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The stream and readout budgets are the specification's. The reset and the
# scan chains come from registers beside the block, like the stream. The
# outputs drive 500 um of wire to the chip's first repeater. The scan
# enable is held at 0 in functional mode and timed in shift mode.
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 95

[[timing.port]]
name      = ["rst_n", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 4.2]

# Shift mode keeps the functional budgets. The enable reaches the
# partitions within their 20 ns.
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]

[[timing.port]]
name      = ["in_valid", "in_frame", "in_data", "rst_n", "scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["out_ready"]
modes     = ["shift"]
input_ns  = [0.0, 4.9]

[[timing.port]]
name      = ["out_valid", "out_last", "out_data", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.2]
