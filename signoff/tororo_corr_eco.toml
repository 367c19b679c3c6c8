# ============================================================================
# tororo_corr_eco.toml    Sign-off configuration of the top with ECO 1
# ============================================================================

# The frozen top's database with the ECO's partition abstract
# (flow/tororo_corr/eco_assemble.tcl). Limits, modes and budgets are the
# top's. The top's own layout is not changed, so [frozen] holds all of it;
# the assembled GDS takes the ECO's partition.
include  = ["signoff/tororo_corr.limits.toml", "signoff/tororo_corr_common.toml"]
design   = "designs/tororo_corr_eco.json"
patience = 3

[files]
synth = "build/tororo_corr/1_synth.v"
odb   = "build/tororo_corr_eco/6_final.odb"
gds   = "build/tororo_corr_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name   = "corr_part"
lef    = "build/corr_part_eco/corr_part.lef"
gds    = "build/corr_part_eco/6_final.gds"
lib    = { slow = "build/corr_part_eco/corr_part_slow.lib", typical = "build/corr_part_eco/corr_part_typ.lib", fast = "build/corr_part_eco/corr_part_fast.lib" }
report = "build/signoff/corr_part_eco/report.json"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------
[frozen]
start  = "build/tororo_corr/6_final.odb"
keep   = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "ECO 1 changes the partition only; the top's netlist, placement and wiring stay as signed off"
