# ============================================================================
# abstract.tcl    Abstract LEF and timing view of one corner
# ============================================================================

source flow/scripts/load.tcl

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output and the fast view hides hold misses at the top.
set corner $::env(CORNER)
load_checkpoint $::env(STAGE) $corner

# The view's SDC has no driving cell, which write_timing_model would count
# into every arc.
set ::timing_view 1
read_mode func
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
