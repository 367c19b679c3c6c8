# ============================================================================
# corr_part_func.sdc    Partition constraints, functional mode
# ============================================================================

set period          8.33
set scan_shift      0

# Port budgets: 70% of the period to the inputs, 60% after the outputs
set input_arrival   5.83
set enable_arrival  4.15
set output_need     5.00

source flow/sdc/corr_part_common.sdc
