# ============================================================================
# floorplan.tcl    Outline, partitions, rows and keep-outs of tororo_corr
# ============================================================================

set block    [ord::get_db_block]
set database [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set part_master [$database findMaster corr_part]
set part_width  [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]

# Own cell area with every flop as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins $name]} {
        set master [$database findMaster [dict get $scan_twins $name]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set die_width  [expr {2 * $edge_margin + 2 * $part_width + $channel_width}]
set band_width [expr {$die_width - 2 * $edge_margin}]
set band_need  [expr {$cell_area * (1.0 + $buffer_allowance) / $band_utilization / $band_width}]
# The routes across the band's middle set its height, not its cells: the
# four dump buses (768 bits) and the stream meet the partition necks there,
# on the two horizontal signal layers. It takes the whole height allowed.
set band_rows  [expr {int(floor($band_max / $row_height))}]
if {$band_need > $band_rows * $row_height} {
    error "outline: the band's cells need $band_need um, over $band_max"
}

# South partitions start on a row, the band starts on the first row above
# them and their halo, and the north partitions sit on the band's halo.
set south_y    [expr {ceil($edge_margin / $row_height) * $row_height}]
set band_y0    [expr {ceil(($south_y + $part_height + $partition_halo) / $row_height) * $row_height}]
set band_y1    [expr {$band_y0 + $band_rows * $row_height}]
set north_y    [expr {$band_y1 + $partition_halo}]
set die_height [expr {$north_y + $part_height + $edge_margin}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

set west_x     $edge_margin
set channel_x0 [expr {$west_x + $part_width}]
set channel_x1 [expr {$channel_x0 + $channel_width}]
set east_x     $channel_x1

puts [format "outline: partition %.2f x %.2f um, own cell area %.0f um2 (%d flops)" \
          $part_width $part_height $cell_area $flop_count]
puts [format "outline: band needs %.1f um, set to %.2f um (%d rows)" $band_need \
          [expr {$band_rows * $row_height}] $band_rows]
puts [format "outline: die %.2f x %.2f um, channel %.2f um" $die_width $die_height $channel_width]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site CoreSite

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

foreach {name placement} $partitions {
    lassign $placement orient column row
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
}

# ----------------------------------------------------------------------------
# Rows in the band and the two channels
# ----------------------------------------------------------------------------

# Rows are remade so that the top's cells can only go to the band and the
# channels. Each row keeps the orientation of its place in the full grid.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

set areas [list \
    [list 0.0 $band_y0 $die_width $band_y1] \
    [list [expr {$channel_x0 + $partition_halo}] 0.0 \
          [expr {$channel_x1 - $partition_halo}] [expr {$band_y0 - $partition_halo}]] \
    [list [expr {$channel_x0 + $partition_halo}] [expr {$band_y1 + $partition_halo}] \
          [expr {$channel_x1 - $partition_halo}] $die_height]]

set row_index 0
foreach area $areas {
    lassign $area x0 y0 x1 y1
    set x0 [expr {ceil($x0 / $site_width) * $site_width}]
    set sites [expr {int(floor(($x1 - $x0) / $site_width))}]
    for {set index [expr {int(ceil($y0 / $row_height))}]} \
        {($index + 1) * $row_height <= $y1 + 1e-6} {incr index} {
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_$row_index $site [dbu $x0] \
            [dbu [expr {$index * $row_height}]] $orient HORIZONTAL $sites [dbu $site_width]
        incr row_index
    }
}

# ----------------------------------------------------------------------------
# Placement blockages over the partitions
# ----------------------------------------------------------------------------

# Each keep-out reaches from the partition's halo to the die's outer edges,
# so that no top cell lands in the margins either.
foreach {name placement} $partitions {
    lassign $placement orient column row
    set box [[$block findInst $name] getBBox]
    set x0 [expr {$column eq "west" ? 0 : [$box xMin] - [dbu $partition_halo]}]
    set x1 [expr {$column eq "west" ? [$box xMax] + [dbu $partition_halo] : [dbu $die_width]}]
    set y0 [expr {$row eq "south" ? 0 : [$box yMin] - [dbu $partition_halo]}]
    set y1 [expr {$row eq "south" ? [$box yMax] + [dbu $partition_halo] : [dbu $die_height]}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Outline report
# ----------------------------------------------------------------------------

set file [open $out_dir/floorplan.rpt w]
puts $file [format "%-20s %10.2f %10.2f" die_um $die_width $die_height]
puts $file [format "%-20s %10.2f %10.2f" partition_um $part_width $part_height]
puts $file [format "%-20s %10.2f %10.2f" band_y_um $band_y0 $band_y1]
puts $file [format "%-20s %10.2f %10.2f" channel_x_um $channel_x0 $channel_x1]
puts $file [format "%-20s %10.0f" own_cell_area_um2 $cell_area]
puts $file [format "%-20s %10d" own_flops $flop_count]
puts $file [format "%-20s %10.1f" band_need_um $band_need]
close $file
