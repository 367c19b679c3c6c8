# ============================================================================
# pdn.tcl    Power grid of tororo_corr
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band and channels
# ----------------------------------------------------------------------------

# TopMetal1 straps go in pairs, with a pair centred on the vertical channels
# so that every channel row reaches both nets. TopMetal2 crosses the whole
# die on the chip's strap pitch and is the block's supply pin layer.
set block       [ord::get_db_block]
set west_edge   [[[$block findInst u_part0] getBBox] xMax]
set east_edge   [[[$block findInst u_part1] getBBox] xMin]
set channel_mid [ord::dbu_to_microns [expr {($west_edge + $east_edge) / 2}]]
set pair_width  [expr {2 * $strap_width + $strap_pair_spacing}]
set pair_offset [expr {fmod($channel_mid - $pair_width / 2, $band_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -spacing $strap_pair_spacing -pitch $band_strap_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
    -spacing $strap_pair_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' supply pins are TopMetal1 straps, joined from the top's
# TopMetal2 straps that cross them.
define_pdn_grid -name partitions -macro -cells corr_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
