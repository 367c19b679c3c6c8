# ============================================================================
# scan_stitch.tcl    Scan chains by placed location
# ============================================================================

# Sourced by the global placement stage once every flop has a place.
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y [$inst getName] $inst]
    }
}
set count [llength $flops]
set length [expr {int(ceil($count / double($scan_chains)))}]
if {$length > $scan_max_length} {
    error "$count flops make chains of $length, over $scan_max_length"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain enters at the free flop nearest its scan_in pin, so the port's
# budget is not spent on the route out to the chain's stripe.
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set best -1
    set best_distance 0
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 0] - [$pin xMin]) + abs([lindex $flop 1] - [$pin yMin])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    lappend heads [lindex $flops $best]
    set flops [lreplace $flops $best $best]
}

# The other flops are cut into upright stripes of equal count, one a chain.
# Each chain climbs the west half of its stripe and comes down the east half,
# so it ends near the pins on the bottom edge.
set rest [llength $flops]
set by_x [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $rest / $scan_chains}]
    set last  [expr {($chain + 1) * $rest / $scan_chains - 1}]
    set stripe [lrange $by_x $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up   [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]
    lappend chains [concat [list [lindex $heads $chain]] $up $down]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %7s  %-50s %s" chain length first last]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set driver  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$driver eq "NULL"} {
        set driver [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $driver
    }
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SCD] connect $driver
        set driver [output_net $inst]
    }

    # The RTL ties scan_out low. The port moves to the last flop, and a tie
    # cell left with no load goes.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    $port connect $driver

    puts $report [format "%-6d %7d  %-50s %s" $chain [llength $members] \
        [lindex $members 0 2] [lindex $members end 2]]
}
close $report
puts "Stitched $count flops into $scan_chains chains of at most $length"
