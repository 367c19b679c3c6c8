# ============================================================================
# corr_part.toml    Sign-off configuration of the partition
# ============================================================================

include  = ["signoff/corr_part.limits.toml", "signoff/corr_part_common.toml"]
design   = "designs/corr_part.json"
patience = 2

[files]
synth    = "build/corr_part/1_synth.v"
odb      = "build/corr_part/6_final.odb"
gds      = "build/corr_part/6_final.gds"
