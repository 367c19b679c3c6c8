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
