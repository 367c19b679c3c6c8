# ============================================================================
# eco_assemble.tcl    Top database with ECO 1's partition abstract
# ============================================================================

# The top's own cells and wires stay as frozen. The database is read again
# from the frozen top's DEF, with the ECO's partition abstract in place of
# the frozen one: its pins are the same, and its obstructions follow the
# ECO's routing. A database holding both abstracts would keep the frozen
# one as the partition's master.
source flow/scripts/load.tcl
set eco_dir build/tororo_corr_eco
file mkdir $eco_dir

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro [dict get $spec macros] {
    if {$macro eq "corr_part"} {
        read_lef build/corr_part_eco/corr_part.lef
    } else {
        read_lef [macro_view $macro lef slow]
    }
}
read_def build/tororo_corr/6_final.def

set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "corr_part"} {
        incr partitions
    }
}
if {$partitions != 4} {
    error "eco_assemble: $partitions partition instances, expected 4"
}
puts "eco_assemble: $partitions partition instances on the ECO's abstract"

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v

# The top's wires are the frozen ones, so are its extracted parasitics.
foreach corner {slow typ fast} {
    file copy -force build/tororo_corr/6_final_$corner.spef $eco_dir/6_final_$corner.spef
}
