# ============================================================================
# extract.tcl    Parasitics of a routed database, one file a corner
# ============================================================================

source flow/scripts/load.tcl
read_db $out_dir/$::env(STAGE).odb
write_parasitics $::env(STAGE)
