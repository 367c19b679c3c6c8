# ============================================================================
# settings.tcl    Flow settings of the partition's ECO
# ============================================================================

# The ECO's synthesis and layout stages run with the partition's settings.
source flow/corr_part/settings.tcl
set constraints_of      corr_part
