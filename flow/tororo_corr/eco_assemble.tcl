# ============================================================================
# eco_assemble.tcl    Top database with ECO 1's partition abstract
# ============================================================================

# The top's own cells and wires stay as frozen. Its four partition
# instances take the ECO's abstract, whose pins are those of the frozen
# one and whose obstructions follow the ECO's routing.
set top_dir build/tororo_corr
set eco_dir build/tororo_corr_eco
file mkdir $eco_dir
read_db $top_dir/6_final.odb
set db [ord::get_db]

# The abstract is read under a library name of its own, beside the frozen
# one that the database holds.
file copy -force build/corr_part_eco/corr_part.lef $eco_dir/corr_part_eco.lef
read_lef $eco_dir/corr_part_eco.lef
set library [$db findLib corr_part_eco]
if {$library eq "NULL"} {
    error "eco_assemble: the ECO's abstract was not read"
}
set master [$library findMaster corr_part]
if {$master eq "NULL"} {
    error "eco_assemble: $eco_dir/corr_part_eco.lef has no macro corr_part"
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part" || [$inst getMaster] eq $master} {
        continue
    }
    if {![$inst swapMaster $master]} {
        error "eco_assemble: [$inst getName] does not take the ECO's abstract"
    }
    incr swapped
}
if {$swapped != 4} {
    error "eco_assemble: $swapped partition instances, expected 4"
}
puts "eco_assemble: $swapped partition instances on the ECO's abstract"

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
