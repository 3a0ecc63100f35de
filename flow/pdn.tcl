# ==============================================================================
# pdn.tcl    Power grid on Metal1, Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the
# chip and stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 carries the current north to south and feeds the Metal1 rails
# through stacked vias
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 4.00 -pitch 75.60 -offset 13.60 -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 runs east to west over each SRAM and crosses its Metal4 supply pins.
# At a 15.12 um pitch the VDD! pins (38.8 um tall) and VDDARRAY! pins
# (73.3 um) meet at least two straps of their net. The band keeps Metal5 for
# signals, and its rails are fed from TopMetal1 alone.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 1.80 -spacing 5.76 -pitch 15.12 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
