# ============================================================================
# pdn.tcl    Power grid stage
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 2_2_scan slow

source flow/$design/pdn.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_checkpoint 2_3_pdn
