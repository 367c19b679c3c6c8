# ============================================================================
# hold_points.tcl    Port nets kept free of hold buffers
# ============================================================================

# A hold buffer on an input port's own net delays every path from the port.
# Where the port's input buffer feeds several branches, the port net is
# kept from the hold repair, which then places its delay behind the input
# buffer and only on the branches that need it. In run T23 the routed
# repair stage put a 0.621 ns hold buffer between out_ready and its input
# buffer for the merge's dump_end register. It sat on every setup path
# from out_ready, and the path to out_data[56] missed flat timing by 1 ps.
proc branching_port_nets {} {
    set nets {}
    set names {}
    foreach port [all_inputs -no_clocks] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        set branches [llength $loads]
        if {$branches == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                set branches [expr {[llength [$output getITerms]] - 1}]
            }
        }
        if {$branches > 1} {
            lappend names [$net getName]
            lappend nets [get_nets [$net getName]]
        }
    }
    puts "hold_points: hold buffers kept off the nets of [lsort $names]"
    return $nets
}
