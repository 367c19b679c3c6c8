# ============================================================================
# pdn.tcl    Power grid of corr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails climb to the TopMetal1 straps by stacked vias. TopMetal1
# carries the partition's supply pins, which the top joins from TopMetal2.
# Metal5 straps over the rows stopped pdngen with unconnected Metal1
# channels (PDN-0179), so the band has none.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! run upright on Metal4 across their
# full height. Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name memory -macro -grid_over_boundary \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid memory -layer Metal5 -width 2.00 -pitch 20.16 -offset 5.04
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
