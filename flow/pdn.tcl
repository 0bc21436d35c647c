# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails under the cells and TopMetal1 straps over the whole core, macros included. The straps
# are the block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# upright macros
# Their VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, so horizontal Metal5 straps cross
# them and carry the supply up to the TopMetal1 straps.
define_pdn_grid -name macros -macro -orient {R0 MX R180 MY} -halo 0 \
  -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

# turned macros
# The channel buffer stands turned by 90 degrees, so its Metal4 supply pins run east-west under the
# TopMetal1 straps, which take them by stacked vias.
define_pdn_grid -name turned -macro -orient {R90 R270 MXR90 MYR90} -halo 0 \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
add_pdn_connect -grid turned -layers {Metal4 TopMetal1}
