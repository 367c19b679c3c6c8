# ============================================================================
# cts_repair.tcl    Timing repair after the clock tree of tororo_corr
# ============================================================================

source flow/scripts/load.tcl
load_checkpoint 4_1_cts {slow fast}
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Functional mode, slow and fast corners
# ----------------------------------------------------------------------------
# Slews and capacitances are repaired on signal wires of the calibrated
# capacitance (signal_wire_rc, flow/tororo_corr/settings.tcl) and with the
# same margins as the routed repair stage (flow/tororo_corr/eco.tcl), so
# that the long nets of the band are sized and buffered before routing,
# and the routed repair finds only what the extraction adds. Timing is
# then repaired on the platform's wires again, as every other stage does.
lassign $signal_wire_rc resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
read_mode func
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# The partitions' outputs change as early as their minimum budget lets
# them (the budget views' minimum-delay copies, flow/scripts/abstract.tcl).
# On placement estimates and with this stage's 0.10 ns margin, repairing
# their nets here raised the hold buffers from 1,158 to 1,953 (commit
# 90a6665), and the band's global route then ran its overflow iterations
# for over 35 minutes where run T13's had none. Once routed, most of these
# paths gain the delay from their wires, so their nets are left to the
# repairs on the extracted database, with 0.05 ns of margin and less.
set part_outputs {}
foreach {name placement} $partitions {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            lappend part_outputs $net
        }
    }
}
source flow/tororo_corr/hold_points.tcl
set port_nets [branching_port_nets]
set_dont_touch $part_outputs
set_dont_touch $port_nets
puts "cts_repair: [llength $part_outputs] partition output nets left to the routed repairs"
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# Functional mode holds scan_en at 0 and leaves the chains untimed, so
# their hold paths are repaired with the shift constraints.
read_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $part_outputs
unset_dont_touch $port_nets

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
read_mode func
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source flow/tororo_corr/clock_measure.tcl
nominal
insertion_report $out_dir/4_cts_clock.rpt

read_mode func
estimate_parasitics -placement
set report $out_dir/4_cts_timing.rpt
set channel [open $report w]
puts $channel "Functional mode"
close $channel
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report

read_mode shift
estimate_parasitics -placement
set channel [open $report a]
puts $channel "\nShift mode"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

read_mode func
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
save_checkpoint 4_cts
