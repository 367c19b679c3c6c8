# ============================================================================
# antenna_guard.tcl    Diodes at the partitions' edges
# ============================================================================

# The partition's abstract carries no antenna values, so check_antennas
# passes nets across its edge that break the rule in the assembled GDS. A
# diode goes beside each partition input and beside each gate that a
# partition output drives.
set block    [ord::get_db_block]
set diode    [[ord::get_db] findMaster $antenna_cell]
set guarded  0

proc guard {net x y} {
    global block diode guarded
    incr guarded
    set inst [odb::dbInst_create $block $diode antenna_guard_$guarded]
    $inst setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {name placement} $partitions {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            guard $net {*}[centre [$iterm getBBox]]
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                guard $net {*}[centre [[$load getInst] getBBox]]
            }
        }
    }
}
puts "antenna: $guarded diodes at the partitions' pins and the gates they drive"
