# ============================================================================
# check_sdc.tcl    Hand-off SDC read against the hand-off netlist
# ============================================================================

source flow/scripts/load.tcl

# An ECO's views carry the name of the level that it changes.
set design $constraints_of
# The hand-off is timed against the partitions' plain views, not the budget
# views that the flow closes against.
set ::partition_timing plain

set mode      $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set sdc_file  $views_dir/${design}_$mode.sdc

read_lefs
read_libs slow
read_verilog $views_dir/$design.v
link_design $design

# Every reference pin must be found in the delivered netlist, since OpenSTA
# only warns about a pattern that matches nothing and then drops the delay.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $names]} {
    error "$sdc_file names no reference pin"
}
foreach name $names {
    regexp {\{([^\}]+)\}} $name -> pin
    if {[get_pins -quiet $pin] eq ""} {
        error "reference pin $pin of $sdc_file is not in $views_dir/$design.v"
    }
}

read_sdc $sdc_file
read_spef $views_dir/${design}_slow.spef
puts "check_sdc: $sdc_file reads against $design.v, reference [join $names { }]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
