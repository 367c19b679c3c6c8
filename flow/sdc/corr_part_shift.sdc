# ============================================================================
# corr_part_shift.sdc    Partition constraints, scan shift mode
# ============================================================================

set period          40.0
set scan_shift      1

# Port budgets: 70% of the period to the inputs, 60% after the outputs
set input_arrival   28.0
set enable_arrival  20.0
set output_need     24.0

source flow/sdc/corr_part_common.sdc
