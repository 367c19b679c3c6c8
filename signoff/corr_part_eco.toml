# ============================================================================
# corr_part_eco.toml    Sign-off configuration of the partition's ECO
# ============================================================================

# The frozen partition with the patches of eco/, applied by make to a copy
# of the RTL in build/eco/rtl. Limits, modes and budgets are the partition's.
include  = ["signoff/corr_part.limits.toml", "signoff/corr_part_common.toml"]
design   = "designs/corr_part_eco.json"
patience = 2

[files]
synth    = "build/corr_part_eco/1_synth.v"
odb      = "build/corr_part_eco/6_final.odb"
gds      = "build/corr_part_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
# The read-ahead patch adds registers, a clock gate and their logic inside
# the accumulator, so only the boundary is held.
[frozen]
start  = "build/corr_part/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "functional ECO of the accumulator's read timing; the partition's pins and outline serve the four placed instances unchanged"
