# ============================================================================
# antenna_guard.tcl    Diodes at the gates that the partitions drive
# ============================================================================

# A top wire from a partition output is joined to its driver inside the
# partition, on whatever layer the partition's own route took, so the gate
# at the wire's far end gets a diode beside it. Each partition input has a
# diode of its own inside the partition, beside the pin and joined through
# the pin's layer (flow/scripts/place.tcl, tests/pin_diodes.py), which the
# abstract carries as ANTENNADIFFAREA, so the top places none there.
#
# A diode goes where one Metal2 track crosses both the gate's input pin
# and one of the diode's access tracks, within two rows above or below the
# gate, so that the router can join the two on Metal2, the lowest layer
# that reaches a cell's pin. It is fixed (FIRM) there, on sites that no
# cell takes, so that nothing moves. Where no such spot is free, the diode
# is left PLACED on the aligned spot in the row above and legalised with
# the rest. Placed on the gate and legalised (run T14), 733 of 818 diodes
# were joined through Metal3 or higher, a median 11.8 um from the gate.
# Fixing every diode on an aligned spot of the adjacent rows, pushing the
# other cells aside, left global-route cells one track over capacity across
# the band at x = 2110 um on run T14's tree database (trials T15a and T15b),
# where the placement of run T14 had none; with free spots only it routed
# without overflow (trials T15c and T15d).
set block    [ord::get_db_block]
set diode    [[ord::get_db] findMaster $antenna_cell]
set guarded  0
set aligned  0
set track    [ord::microns_to_dbu 0.48]
set access   [lmap offset $antenna_cell_access {ord::microns_to_dbu $offset}]
set span_of  [$diode getWidth]

# Sites held by fixed cells (held) and by the other cells (occupied),
# keyed by row name and site index, and the rows by their lower edge.
set held     {}
set occupied {}
set rows_at  {}
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![dict exists $rows_at [$ibox yMin]]} {
        continue
    }
    foreach row [dict get $rows_at [$ibox yMin]] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        if {[$box xMin] >= [$ibox xMax] || [$box xMax] <= [$ibox xMin]} {
            continue
        }
        for {set index [expr {max(0, ([$ibox xMin] - [$box xMin]) / $site)}]} \
            {$index * $site + [$box xMin] < [$ibox xMax]} {incr index} {
            if {[$inst isFixed]} {
                dict set held [$row getName],$index 1
            } else {
                dict set occupied [$row getName],$index 1
            }
        }
    }
}

# The row of y0 that holds a diode at x, its first site index, or {}:
# with free set, only on sites that no cell takes.
proc free_spot {y0 x {free 0}} {
    global rows_at held occupied span_of
    if {![dict exists $rows_at $y0]} {
        return {}
    }
    foreach row [dict get $rows_at $y0] {
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        if {$x < [$box xMin] || $x + $span_of > [$box xMax] || ($x - [$box xMin]) % $site} {
            continue
        }
        set first [expr {($x - [$box xMin]) / $site}]
        set span  [expr {($span_of + $site - 1) / $site}]
        for {set k 0} {$k < $span} {incr k} {
            set key [$row getName],[expr {$first + $k}]
            if {[dict exists $held $key] || ($free && [dict exists $occupied $key])} {
                return {}
            }
        }
        return [list $row $first $span]
    }
    return {}
}

proc put_diode {net spot x {status FIRM}} {
    global block diode guarded held
    lassign $spot row first span y0
    for {set k 0} {$k < $span} {incr k} {
        dict set held [$row getName],[expr {$first + $k}] 1
    }
    set inst [odb::dbInst_create $block $diode antenna_guard_[incr guarded]]
    if {$row ne ""} {
        $inst setOrient [$row getOrient]
        set y0 [[$row getBBox] yMin]
    }
    $inst setLocation $x $y0
    $inst setPlacementStatus $status
    [$inst findITerm A] connect $net
}

proc guard {net load} {
    global aligned track access span_of
    set gate [[$load getInst] getBBox]
    set pin  [$load getBBox]
    set height [expr {[$gate yMax] - [$gate yMin]}]
    # Metal2 tracks over the pin, nearest its centre first.
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set tracks {}
    for {set t [expr {(([$pin xMin] + $track - 1) / $track) * $track}]} {$t <= [$pin xMax]} {incr t $track} {
        lappend tracks [list [expr {abs($t - $centre)}] $t]
    }
    set tracks [lsort -integer -index 0 $tracks]
    foreach {free rows} {1 {1 -1 2 -2}} {
        foreach item $tracks {
          foreach offset $access {
            set x [expr {[lindex $item 1] - $offset}]
            foreach r $rows {
                set spot [free_spot [expr {[$gate yMin] + $r * $height}] $x $free]
                if {[llength $spot]} {
                    put_diode $net $spot $x
                    incr aligned
                    return
                }
            }
          }
        }
    }
    # Otherwise the diode goes on the aligned spot in the row above, left
    # PLACED, and legalisation finds it a place nearby.
    set item [lindex $tracks 0]
    if {![llength $item]} {
        set item [list 0 $centre]
    }
    set x [expr {([lindex $item 1] - [lindex $access 0]) / $track * $track}]
    put_diode $net [list {} {} 0 [expr {[$gate yMin] + $height}]] $x PLACED
}

foreach {name placement} $partitions {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isInputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                guard $net $load
            }
        }
    }
}
puts "antenna: $guarded diodes at the gates that the partitions drive, $aligned fixed on free sites on a track of the gate's pin"
