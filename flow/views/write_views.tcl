# ============================================================================
# write_views.tcl    Hand-off timing model and abstract of the top
# ============================================================================

source flow/scripts/load.tcl

# An ECO's views carry the name of the level that it changes.
set design $constraints_of
# The hand-off is timed against the partitions' plain views, not the budget
# views that the flow closes against.
set ::partition_timing plain

set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's delays.
load_checkpoint 6_final $corner

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model is written without the driving cell, which would be counted into
# every input arc, and with scan_en free, so that it carries the enable's
# arcs as the partition's views do. Both come out of a copy of the SDC.
set channel [open flow/sdc/${design}_func.sdc]
set constraints [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $constraints \n] {
    if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    error "flow/sdc/${design}_func.sdc has no driving cell or case analysis to leave out"
}
set channel [file tempfile view_sdc ${design}_func_view.sdc]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc
source $platform_dir/setRC.tcl
read_parasitics 6_final $corner
puts "write_views: mean clock arrival at $corner [format %.3f [mean_clock_arrival core_clk]] ns"

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# Only the slow session writes the LEF.
if {$corner ne "slow"} {
    exit
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
set lef_file $views_dir/$design.lef
write_abstract_lef $lef_file

# ----------------------------------------------------------------------------
# Antenna values of the pins
# ----------------------------------------------------------------------------
# write_abstract_lef gives no antenna values. Each signal and clock pin gets
# the gate area of the cells and partition pins that its net reaches, and
# the diffusion area of its drivers and diodes, from the kit's, the
# memories' and the partition's LEFs. The top's own wire on the net is left
# out, because the top's antenna check covers it.
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro [dict get $spec macros] {
    lappend lef_files [macro_view $macro lef slow]
}
set areas {}
foreach file $lef_files {
    set channel [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind value]} {
            set key [list $macro $pin $kind]
            if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
                dict set areas $key $value
            }
        }
    }
    close $channel
}

set pin_antenna {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set totals {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        foreach kind {GATE DIFF} {
            set key [list $master [[$iterm getMTerm] getName] $kind]
            if {[dict exists $areas $key]} {
                dict set totals $kind [expr {[dict get $totals $kind] + [dict get $areas $key]}]
            }
        }
    }
    if {[dict get $totals GATE] == 0.0 && [dict get $totals DIFF] == 0.0} {
        error "signal pin [$bterm getName] reaches no cell with antenna values"
    }
    dict set pin_antenna [$bterm getName] $totals
}

# The values go after each pin's USE line, on the layer of its first shape.
set channel [open $lef_file]
set text [read $channel]
close $channel
set pin_layer {}
set pin ""
foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && ![dict exists $pin_layer $pin] && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict set pin_layer $pin $layer
    }
}

set lines {}
set pin ""
set annotated 0
foreach line [split $text \n] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    lappend lines $line
    if {$pin eq "" || ![regexp {^\s*USE\s+SIGNAL} $line] || ![dict exists $pin_antenna $pin]} {
        continue
    }
    if {![dict exists $pin_layer $pin]} {
        error "pin $pin has no shape in $lef_file"
    }
    set layer [dict get $pin_layer $pin]
    set gate  [dict get $pin_antenna $pin GATE]
    set diff  [dict get $pin_antenna $pin DIFF]
    if {$diff > 0.0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
    }
    if {$gate > 0.0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
    }
    incr annotated
}
if {$annotated == 0 || $annotated != [dict size $pin_antenna]} {
    error "antenna values went on $annotated of [dict size $pin_antenna] signal pins"
}
set channel [open $lef_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "write_views: antenna values on $annotated signal pins of $lef_file"
