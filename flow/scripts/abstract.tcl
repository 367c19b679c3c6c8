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
if {$corner ne "slow"} {
    return
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# The top reaches every pin from the die edge, so no obstruction of the
# abstract may overlap a pin shape on its own layer.
set channel [open $out_dir/$design.lef]
set text [read $channel]
close $channel

proc rectangles {body} {
    set found {}
    set layer ""
    foreach line [split $body \n] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
            lappend found [list $layer $x0 $y0 $x1 $y1]
        }
    }
    return $found
}

if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstruction_body]} {
    set obstruction_body ""
}
set obstructions [rectangles $obstruction_body]
set pins 0
set covered {}
foreach {- name body} [regexp -all -inline {\n\s*PIN\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\s*\n} $text] {
    incr pins
    foreach pin [rectangles $body] {
        lassign $pin layer x0 y0 x1 y1
        foreach block $obstructions {
            lassign $block block_layer bx0 by0 bx1 by1
            if {$block_layer eq $layer && $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                lappend covered $name
            }
        }
    }
}
if {!$pins} {
    error "$out_dir/$design.lef holds no pin"
}
if {[llength $covered]} {
    error "the abstract's obstruction covers [llength [lsort -unique $covered]] pins, e.g. [lindex $covered 0]"
}
puts "Abstract LEF: $pins pins, [llength $obstructions] obstruction rectangles, no pin covered"
