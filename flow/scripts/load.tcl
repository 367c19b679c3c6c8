# ============================================================================
# load.tcl    Views, settings and checkpoints shared by every stage
# ============================================================================

package require json

set design   $::env(DESIGN)
set out_dir  build/$design
source flow/$design/settings.tcl
set_thread_count $thread_count

# An ECO reads the constraints of the level that it changes.
if {![info exists constraints_of]} {
    set constraints_of $design
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set channel [open designs/$design.json]
set spec    [json::json2dict [read $channel]]
close $channel

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The kit's SRAM views are characterised at -55 C for the fast corner.
set corner_cells {
    slow    sg13g2_stdcell_slow_1p08V_125C
    typ     sg13g2_stdcell_typ_1p20V_25C
    fast    sg13g2_stdcell_fast_1p32V_m40C
}
set corner_srams {
    slow    slow_1p08V_125C
    typ     typ_1p20V_25C
    fast    fast_1p32V_m55C
}

# Kit memories come from the PDK, a hardened level from its own build folder.
proc macro_view {macro kind corner} {
    global sram_dir corner_srams
    # An ECO level may take a hardened level's views from another build.
    set level_dir build/$macro
    if {[info exists ::macro_dirs] && [dict exists $::macro_dirs $macro]} {
        set level_dir [dict get $::macro_dirs $macro]
    }
    if {[file exists $sram_dir/lef/$macro.lef]} {
        if {$kind eq "lef"} {
            return $sram_dir/lef/$macro.lef
        }
        return $sram_dir/lib/${macro}_[dict get $corner_srams $corner].lib
    }
    if {$kind eq "lef"} {
        return $level_dir/$macro.lef
    }
    # A level that closes against its partitions' port budgets reads their
    # budget views (flow/scripts/abstract.tcl).
    if {[info exists ::partition_timing] && $::partition_timing eq "budget"} {
        return $level_dir/${macro}_${corner}_budget.lib
    }
    return $level_dir/${macro}_$corner.lib
}

proc read_lefs {} {
    global platform_dir spec
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach macro [dict get $spec macros] {
        read_lef [macro_view $macro lef slow]
    }
}

# One corner is read plainly, several as named corners.
proc read_libs {corners} {
    global platform_dir spec corner_cells
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option {}
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        read_liberty {*}$option $platform_dir/lib/[dict get $corner_cells $corner].lib
        foreach macro [dict get $spec macros] {
            set view [macro_view $macro lib $corner]
            # A budget view has a copy for minimum delays, whose outputs
            # change as early as the minimum budget lets them.
            set min_view [file rootname $view]_min.lib
            if {[string match *_budget.lib $view]} {
                read_liberty {*}$option -max $view
                read_liberty {*}$option -min $min_view
            } else {
                read_liberty {*}$option $view
            }
        }
    }
}

proc load_checkpoint {name corners} {
    global out_dir
    read_db $out_dir/$name.odb
    read_libs $corners
}

proc save_checkpoint {name} {
    global out_dir
    write_db $out_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
# read_sdc adds to the constraints that an earlier read left, and a case
# analysis stays until it is undone. Read after func, shift kept func's
# scan_en at 0, so that every repair and report in shift that followed a
# functional read in its session took scan_en's tree for a constant net
# and neither timed nor checked it: fanout5845 of that tree drove 312 fF
# against 300 at sign-off in shift (run T21), and no stage saw it; a buffer
# of the partition's tree drove 340 fF in run P16 for the same cause. Each
# case analysis that any mode of the design sets is undone first; a case
# analysis that this reading does not parse stops the session.
proc undo_case_analysis {} {
    global constraints_of
    foreach file [lsort [glob flow/sdc/${constraints_of}_*.sdc]] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {![regexp {set_case_analysis} $line] || [regexp {^\s*#} $line]} {
                continue
            }
            if {![regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+([^\]\s]+)\]\s*$} $line -> port]} {
                error "read_mode: unparsed case analysis in $file: $line"
            }
            unset_case_analysis [get_ports $port]
        }
    }
}

proc read_mode {mode} {
    global constraints_of clock_wire_layer
    undo_case_analysis
    read_sdc flow/sdc/${constraints_of}_$mode.sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's extraction rules are nominal. Capacitance is scaled to the spread
# of its other rule sets, 1.12 at the slow corner and 0.88 at the fast one,
# as sign-off does. Extraction drops the router's patches from the open
# database, so a caller saves the database first.
proc write_parasitics {stage} {
    global out_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${stage}_typ.spef

    set channel [open $out_dir/${stage}_typ.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set channel [open $out_dir/${stage}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
    }
}

proc read_parasitics {stage corners} {
    global out_dir
    foreach corner $corners {
        set option {}
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        read_spef {*}$option $out_dir/${stage}_$corner.spef
    }
}
