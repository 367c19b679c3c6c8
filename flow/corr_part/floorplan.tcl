# ============================================================================
# floorplan.tcl    Outline, macro rows and keep-outs of corr_part
# ============================================================================

set block       [ord::get_db_block]
set database    [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set site_width  0.48
set row_height  3.78
set track_y     0.42

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set accumulators [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set phase_tables [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $accumulators] != 3 || [llength $phase_tables] != 1} {
    error "expected three accumulator macros and one phase table, found\
        [llength $accumulators] and [llength $phase_tables]"
}
set phase_table [lindex $phase_tables 0]

set accumulator_master [[lindex $accumulators 0] getMaster]
set accumulator_width  [expr {[$accumulator_master getWidth] / double($dbu)}]
set accumulator_height [expr {[$accumulator_master getHeight] / double($dbu)}]
set phase_width        [expr {[[$phase_table getMaster] getWidth] / double($dbu)}]
set phase_height       [expr {[[$phase_table getMaster] getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Area from the synthesised netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flops      0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$database findMaster [dict get $scan_twins [$master getName]]]
        set scan_extra [expr {$scan_extra + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
        incr flops
    }
}
set hold_master [$database findMaster $hold_cell]
set hold_area   [expr {$hold_inputs * $hold_cells_per_input * \
    [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set scan_area   [expr {$cell_area + $scan_extra}]
set cell_budget [expr {$scan_area * (1.0 + $buffer_allowance) + $hold_area}]
set core_area   [expr {($cell_budget + $macro_area) / $target_utilization}]

# The top die is two partitions across with the channel and its edge
# margins, and two partitions high with the band and its margins. The core
# width w that makes that die R:1 at the core area A solves
#   2 w^2 + k w - 2 R A = 0,  k = 4 mx + 2 e + c - R (4 my + b + 2 e)
# with mx and my the partition's core margins, e the top's edge margin, c
# its channel and b its band.
set overhead_x   [expr {4 * $core_margin_x + 2 * $top_edge_margin + $top_channel}]
set overhead_y   [expr {4 * $core_margin_y + 2 * $top_edge_margin + $top_band}]
set k            [expr {$overhead_x - $die_ratio * $overhead_y}]
set aspect_width [expr {(-$k + sqrt($k * $k + 16.0 * $die_ratio * $core_area)) / 4.0}]

# The bottom row (accumulator, phase table) and the pin neck set the least
# width.
set row_width   [expr {$accumulator_width + $phase_width + 2 * $macro_halo + $neck_width}]
set core_width  [snap_up [expr {max($aspect_width, $row_width)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set top_width   [expr {2 * $die_width + 2 * $top_edge_margin + $top_channel}]
set top_height  [expr {2 * $die_height + 2 * $top_edge_margin + $top_band}]

puts "Outline of $design"
puts [format "  %-40s %12d"          "flops (all become scan flops)"  $flops]
puts [format "  %-40s %12.0f um2"    "cells after synthesis"          $cell_area]
puts [format "  %-40s %12.0f um2"    "cells with scan flops"          $scan_area]
puts [format "  %-40s %12.0f um2"    "clock, repair allowance"        [expr {$scan_area * $buffer_allowance}]]
puts [format "  %-40s %12.0f um2"    "hold cells at macro inputs"     $hold_area]
puts [format "  %-40s %12.0f um2"    "macros"                         $macro_area]
puts [format "  %-40s %12.0f um2"    "core at [expr {round($target_utilization * 100)}]%" $core_area]
puts [format "  %-40s %12.2f um"     "top overhead across"            $overhead_x]
puts [format "  %-40s %12.2f um"     "top overhead up"                $overhead_y]
puts [format "  %-40s %12.2f um"     "core width for a $die_ratio:1 die" $aspect_width]
puts [format "  %-40s %12.2f um"     "bottom macro row and neck"      $row_width]
puts [format "  %-40s %12.2f x %.2f um" "core"                        $core_width $core_height]
puts [format "  %-40s %12.2f x %.2f um" "die"                         $die_width $die_height]
puts [format "  %-40s %12.2f x %.2f um, %.3f:1" "top die, estimate"   $top_width $top_height \
    [expr {$top_width / $top_height}]]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Pins of both macros lie on their lower edge in R0. The top row keeps R0 so
# the pins face down into the logic band, the bottom row is mirrored (MX) so
# they face up. Corners sit on the site grid in x and the Metal5 track grid
# in y. The accumulators lie flush with the core's corners and the phase
# table against the bottom one, so width beyond the bottom row goes into the
# gap of the top row and into the neck.
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set top_y [snap_down [expr {$core_top - $accumulator_height}] $track_y]
put_macro [lindex $accumulators 0] $core_left $top_y R0
put_macro [lindex $accumulators 1] [snap_down [expr {$core_right - $accumulator_width}] $site_width] $top_y R0
put_macro [lindex $accumulators 2] $core_left $core_bottom MX
# The two bottom macros stand one halo apart: abutted, their wells broke
# the kit's NW.b1 and NBL.d spacing rules.
put_macro $phase_table [snap_up [expr {$core_left + $accumulator_width + $macro_halo}] $site_width] $core_bottom MX

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows end one halo short of every macro, which keeps cells off the macro
# pins and leaves room for their escapes.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20
