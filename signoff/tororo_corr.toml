# ============================================================================
# tororo_corr.toml    Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/tororo_corr.limits.toml", "signoff/tororo_corr_common.toml"]
design   = "designs/tororo_corr.json"
patience = 3

[files]
synth = "build/tororo_corr/1_synth.v"
odb   = "build/tororo_corr/6_final.odb"
gds   = "build/tororo_corr/6_final.gds"

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
[[macro]]
name = "corr_part"
lef  = "build/corr_part/corr_part.lef"
gds  = "build/corr_part/6_final.gds"
lib  = { slow = "build/corr_part/corr_part_slow.lib", typical = "build/corr_part/corr_part_typ.lib", fast = "build/corr_part/corr_part_fast.lib" }
