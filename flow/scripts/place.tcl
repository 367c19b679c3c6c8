# ============================================================================
# place.tcl    Electrical repair, legal placement and reports
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 3_1_gplace slow
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The functional mode holds scan_en by case analysis, and buffer_ports and
# repair_design pass over a constant net. The enable's tree to every scan
# flop and clock gate is built with the case lifted, and the SDC is read
# again afterwards.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
read_mode func

# ----------------------------------------------------------------------------
# Pin diodes
# ----------------------------------------------------------------------------
# The clock pin gets none: the tree builder's latency balancing stops on a
# diode at the clock root (signal 11 in LatencyBalancer::buildGraph). The
# top drives that pin from a tap buffer beside it.
#
# Each diode goes on the free site nearest its pin, in the rows along the
# pin's edge, and is fixed there (FIRM) before legalisation, so that the
# other cells make room. Left PLACED, the legaliser and the later repairs
# moved them a median 81 um from their pins in run P14, where the router
# joined 108 of 153 above the pin's own layer.
if {[info exists pin_diode]} {
    set clock_ports [lmap clock [dict get $spec clocks] {dict get $clock port}]
    set block  [ord::get_db_block]
    set diode  [[ord::get_db] findMaster $pin_diode]
    set width  [$diode getWidth]
    set taken  {}
    set guarded 0
    # Sites under fixed cells (the floorplan's taps and end caps) are taken.
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set ibox [$inst getBBox]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] >= [$ibox yMax] || [$box yMax] <= [$ibox yMin] ||
                [$box xMin] >= [$ibox xMax] || [$box xMax] <= [$ibox xMin]} {
                continue
            }
            set site [[$row getSite] getWidth]
            for {set index [expr {([$ibox xMin] - [$box xMin]) / $site}]} \
                {$index * $site + [$box xMin] < [$ibox xMax]} {incr index} {
                dict set taken [$row getName],$index 1
            }
        }
    }
    # Pins that reach over a row (flow/$design/pins.tcl) come first: their
    # diode goes where its pin lies under the pin's track, so that one via
    # joins the two. The others take the nearest free site.
    set reaching {}
    set others   {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [$bterm getName] in $clock_ports} {
            continue
        }
        # The diode goes in the row under the pin's inner end.
        set pin [$bterm getBBox]
        set over {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]
                && [$pin xMin] >= [$box xMin] && [$pin xMax] <= [$box xMax]
                && ($over eq "" || [$box yMin] > [[$over getBBox] yMin])} {
                set over $row
            }
        }
        if {$over ne ""} {
            lappend reaching [list $bterm $over]
        } else {
            lappend others $bterm
        }
    }
    set aligned 0
    foreach item $reaching {
        lassign $item bterm row
        set pin  [$bterm getBBox]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set span [expr {($width + $site - 1) / $site}]
        # The pin's track is the centre of its narrowest shape (the others
        # are the pad over the diode).
        set stem {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {![llength $stem] || [$shape getDX] < [lindex $stem 0]} {
                    set stem [list [$shape getDX] [expr {([$shape xMin] + [$shape xMax]) / 2}]]
                }
            }
        }
        set x    [expr {[lindex $stem 1] - [ord::microns_to_dbu $pin_diode_access]}]
        set index [expr {($x - [$box xMin]) / $site}]
        if {($x - [$box xMin]) % $site || $x < [$box xMin] || $x + $width > [$box xMax]} {
            error "pin diodes: [$bterm getName]'s track is off the site grid of its row"
        }
        set free 1
        for {set k 0} {$k < $span} {incr k} {
            if {[dict exists $taken [$row getName],[expr {$index + $k}]]} {
                set free 0
            }
        }
        if {!$free} {
            lappend others $bterm
            continue
        }
        for {set k 0} {$k < $span} {incr k} {
            dict set taken [$row getName],[expr {$index + $k}] 1
        }
        set inst [odb::dbInst_create $block $diode pin_diode_[incr guarded]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect [$bterm getNet]
        incr aligned
    }
    puts "pin diodes: $aligned of [llength $reaching] under the pins that reach over a row"
    foreach bterm $others {
        set net [$bterm getNet]
        set pin [$bterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # Candidate sites: in every row, the site under the pin or the
        # row's nearest end, then its neighbours; the nearest free span of
        # the diode's width wins.
        set best {}
        foreach row [$block getRows] {
            set box  [$row getBBox]
            set site [[$row getSite] getWidth]
            set span [expr {($width + $site - 1) / $site}]
            set first [expr {([$box xMax] - [$box xMin]) / $site - $span}]
            if {$first < 0} {
                continue
            }
            set centre [expr {min(max(($px - [$box xMin] - $width / 2) / $site, 0), $first)}]
            set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
            if {[llength $best] && $dy >= [lindex $best 0]} {
                continue
            }
            for {set step 0} {$step <= 40} {incr step} {
                foreach index [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                    if {$index < 0 || $index > $first} {
                        continue
                    }
                    set free 1
                    for {set k 0} {$k < $span} {incr k} {
                        if {[dict exists $taken [$row getName],[expr {$index + $k}]]} {
                            set free 0
                        }
                    }
                    if {!$free} {
                        continue
                    }
                    set x [expr {[$box xMin] + $index * $site}]
                    set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row $index $span $x [$box yMin]]
                    }
                }
            }
        }
        if {![llength $best]} {
            error "pin diodes: no free site near [$bterm getName]"
        }
        lassign $best cost row index span x y
        for {set k 0} {$k < $span} {incr k} {
            dict set taken [$row getName],[expr {$index + $k}] 1
        }
        set inst [odb::dbInst_create $block $diode pin_diode_[incr guarded]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect $net
    }
    puts "pin diodes: $guarded signal pins guarded, fixed on the sites nearest their pins"
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $out_dir/3_place_timing.rpt
tee -quiet -file $out_dir/3_place_area.rpt {report_design_area}
tee -quiet -append -file $out_dir/3_place_area.rpt {report_cell_usage}
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
set channel [open $report a]
puts $channel "Slew, capacitance and fanout violators (none listed when clean):"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area
report_worst_slack -max
report_tns

save_checkpoint 3_place
write_def $out_dir/3_place.def
