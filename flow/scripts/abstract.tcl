# ============================================================================
# abstract.tcl    Abstract LEF and timing view of one corner
# ============================================================================

source flow/scripts/load.tcl

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output and the fast view hides hold misses at the top.
set corner $::env(CORNER)
set stage  $::env(STAGE)
load_checkpoint $stage $corner

# The view's SDC has no driving cell, which write_timing_model would count
# into every arc. A routed database is timed with its tree and extracted
# parasitics, a placed one with ideal clocks and estimates.
set ::timing_view 1
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_mode func
    read_parasitics 6_final $corner
} else {
    read_mode func
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Budget view
# ----------------------------------------------------------------------------
# The view's hold constraint at an input is what the partition's registers
# need, which is earlier than its budget wherever the partition has hold
# slack inside. The specification's minimum budget of every input is 0 ns
# after the mean clock arrival at the partition's registers, which the SDC
# marks by a reference register. A copy of the view raises each input's
# hold constraint to that register's early clock arrival, so that a top
# that closes hold against the copy meets the budget at every pin. The
# maximum budgets and the outputs are not in the copy.
set references [lsort -unique [lmap key [array names ::clock_arrival::chosen] {
    lindex [split $key ,] 1
}]]
if {[llength $references] > 1} {
    error "expected one reference register for the port budgets, found $references"
}
set floor 0.0
if {[llength $references]} {
    set floor [get_property [get_pins [lindex $references 0]] arrival_min_rise]
}
set channel [open $out_dir/${design}_$corner.lib]
set lines [split [read $channel] \n]
close $channel
set kind    ""
set raised  0
set checked 0
set result  {}
foreach line $lines {
    if {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> kind]} {
    } elseif {$kind eq "hold_rising" && [regexp {^(\s*values\(")([-\d.eE+]+)("\);\s*)$} $line -> head value tail]} {
        incr checked
        if {$value < $floor} {
            set line [format "%s%.5f%s" $head $floor $tail]
            incr raised
        }
    } elseif {$kind eq "hold_rising" && [regexp {values} $line]} {
        error "budget view: a hold table that is not a single value: $line"
    }
    lappend result $line
}
if {!$checked} {
    error "budget view: no hold constraint found in $out_dir/${design}_$corner.lib"
}
set lines [lmap line $result {string map [list "library (${design}_$corner)" "library (${design}_${corner}_budget)"] $line}]
set channel [open $out_dir/${design}_${corner}_budget.lib w]
puts -nonewline $channel [join $lines \n]
close $channel
puts [format "budget view %s: %d of %d hold constraints raised to %.3f ns, reference %s" \
    $corner $raised $checked $floor [join $references]]
# Only the slow session writes the LEF.
if {$corner ne "slow"} {
    exit
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
write_abstract_lef $out_dir/$design.lef

# The top reaches every signal pin from the die edge. The routed wire that
# lands on a pin shows as obstruction over the pin's inner end, so only the
# half of each pin shape next to the die edge must be free of obstruction
# on its own layer. Supply pins are joined by the top's grid from above.
set channel [open $out_dir/$design.lef]
set text [read $channel]
close $channel

# Pin and obstruction rectangles by layer, read line by line: a regular
# expression over the whole file with a back reference takes minutes.
set pins         0
set obstructions {}
set pin_shapes   {}
set section      ""
set layer        ""
foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set section pin
        incr pins
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line] && $section eq "pin"} {
        set section supply
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $section in {pin supply} && $ended eq $name} {
        set section ""
    } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
        set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        set layer $layer_name
    } elseif {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
        if {$section eq "pin"} {
            lappend pin_shapes [list $name $layer $x0 $y0 $x1 $y1]
        } elseif {$section eq "obs"} {
            lappend obstructions [list $layer $x0 $y0 $x1 $y1]
        }
    }
}

if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> die_width die_height]} {
    error "$out_dir/$design.lef gives no SIZE"
}
set covered {}
foreach pin $pin_shapes {
    lassign $pin name layer x0 y0 x1 y1
    if {$y0 <= 0.0} {
        set y1 [expr {($y0 + $y1) / 2.0}]
    } elseif {$y1 >= $die_height} {
        set y0 [expr {($y0 + $y1) / 2.0}]
    } elseif {$x0 <= 0.0} {
        set x1 [expr {($x0 + $x1) / 2.0}]
    } elseif {$x1 >= $die_width} {
        set x0 [expr {($x0 + $x1) / 2.0}]
    } else {
        lappend covered $name
        continue
    }
    foreach block $obstructions {
        lassign $block block_layer bx0 by0 bx1 by1
        if {$block_layer eq $layer && $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            lappend covered $name
        }
    }
}
if {!$pins} {
    error "$out_dir/$design.lef holds no pin"
}
if {[llength $covered]} {
    error "[llength [lsort -unique $covered]] pins are off the die edge or covered by obstruction\
        next to it, e.g. [lindex $covered 0]"
}
puts "Abstract LEF: $pins pins, [llength $obstructions] obstruction rectangles, every signal pin free at the die edge"

# ----------------------------------------------------------------------------
# Antenna values of the signal pins
# ----------------------------------------------------------------------------
# write_abstract_lef gives no antenna values, so the top's antenna repair and
# sign-off would not see the partition's gates behind its inputs, and the
# top's wires could break the rule on them in the GDS. Each signal pin gets
# the gate area of the cells that its net reaches inside the partition and
# the diffusion area of its drivers and diodes, from the kit's and the
# memories' LEFs. The partition's own wire on the net is not given: its own
# antenna check covers it, and the first cell stands near the pin.
proc lef_antenna_areas {files} {
    set areas {}
    foreach file $files {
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
    return $areas
}

set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach macro [dict get $spec macros] {
    lappend lef_files [macro_view $macro lef slow]
}
set kit_areas [lef_antenna_areas $lef_files]

set pin_antenna {}
set missing {}
set unguarded {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set mterm  [[$iterm getMTerm] getName]
        foreach kind {GATE DIFF} {
            set key [list [$master getName] $mterm $kind]
            if {[dict exists $kit_areas $key]} {
                if {$kind eq "GATE"} {
                    set gate [expr {$gate + [dict get $kit_areas $key]}]
                } else {
                    set diff [expr {$diff + [dict get $kit_areas $key]}]
                }
            }
        }
    }
    if {$gate == 0.0 && $diff == 0.0} {
        lappend missing [$bterm getName]
    }
    if {[info exists pin_diode] && [$bterm getIoType] eq "INPUT" && $diff == 0.0
        && [$bterm getName] ni [lmap clock [dict get $spec clocks] {dict get $clock port}]} {
        lappend unguarded [$bterm getName]
    }
    dict set pin_antenna [$bterm getName] [list $gate $diff]
}
if {[llength $missing]} {
    error "[llength $missing] signal pins reach no cell with antenna values, e.g. [lindex $missing 0]"
}
if {[llength $unguarded]} {
    error "[llength $unguarded] input pins have no diode on their net, e.g. [lindex $unguarded 0]"
}

# The values go after each pin's USE line, on the layer of the pin's first
# shape, in one pass over the lines.
set pin_layer {}
foreach shape $pin_shapes {
    set name [lindex $shape 0]
    if {![dict exists $pin_layer $name]} {
        dict set pin_layer $name [lindex $shape 1]
    }
}
set lines {}
set pin ""
set annotated 0
foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    }
    lappend lines $line
    if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL} $line] && [dict exists $pin_antenna $pin]} {
        if {![dict exists $pin_layer $pin]} {
            error "pin $pin has no shape in $out_dir/$design.lef"
        }
        set layer [dict get $pin_layer $pin]
        lassign [dict get $pin_antenna $pin] gate diff
        if {$diff > 0.0} {
            lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $layer]
        }
        if {$gate > 0.0} {
            lappend lines "    ANTENNAMODEL OXIDE1 ;"
            lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
        }
        incr annotated
    }
}
if {$annotated != [dict size $pin_antenna]} {
    error "antenna values went on $annotated of [dict size $pin_antenna] signal pins"
}
set text [join $lines \n]
set channel [open $out_dir/$design.lef w]
puts -nonewline $channel $text
close $channel
puts "Abstract LEF: antenna values on $annotated signal pins"
