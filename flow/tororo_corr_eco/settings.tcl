# ============================================================================
# settings.tcl    Flow settings of the top level with ECO 1
# ============================================================================

# The top's settings and constraints, with the partition's views taken from
# ECO 1's build.
source flow/tororo_corr/settings.tcl
set constraints_of      tororo_corr
set macro_dirs          {corr_part build/corr_part_eco}
