# ============================================================================
# scan_swap.tcl    Every flop to its scan twin
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 2_1_floorplan slow

# OpenROAD's scan_replace crashes once the power grid exists, and an odb
# swapMaster refuses masters with more pins, so each flop is rebuilt under
# its own name. The scan inputs (SCD) stay open until stitching.
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
    incr swapped
}

foreach {plain twin} $scan_twins {
    puts [format "%-20s -> %-20s" $plain $twin]
}
puts "Swapped $swapped flops for scan flops"
save_checkpoint 2_2_scan
