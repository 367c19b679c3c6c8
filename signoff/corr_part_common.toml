# ============================================================================
# corr_part_common.toml    Modes, macros and budgets of the partition
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/corr_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/corr_part_shift.sdc"]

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
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after floorplanning and are stitched after global placement"

# ----------------------------------------------------------------------------
# Port budget
# ----------------------------------------------------------------------------
# Inputs arrive at 70% of the period and outputs are needed 60% ahead of the
# next edge, counted from the mean clock arrival. The scan enable fans out to
# every scan flop and clock gate, so it arrives at half the period.
[timing]
max_fanout = 8

[[timing.port]]
name      = ["rst_n", "smp_*", "prd_*", "cfg_*", "dmp_rd", "dmp_addr", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 5.83]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 4.15]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["dmp_valid", "dmp_data", "sts_*", "scan_out"]
modes     = ["func"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["rst_n", "smp_*", "prd_*", "cfg_*", "dmp_rd", "dmp_addr", "scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 28.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["dmp_valid", "dmp_data", "sts_*", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 24.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name      = ["clk"]
driver    = "sg13g2_buf_4"
load_ff   = 50
