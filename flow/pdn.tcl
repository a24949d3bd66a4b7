# ==============================================================================
# pdn.tcl
# Power grid of the position decoder
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip,
# which joins the straps from above. Metal5 carries straps only over the SRAMs:
# over the rows it would run parallel to the Metal1 rails, which it can't feed,
# and its straps there left rails without a via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -pitch 50.40 -offset 12.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over the
# whole macro, VDD! over its pin edge only. Metal5 straps at 20 um cross both
# supply bands of every macro, in R0 and in MX.
define_pdn_grid -name sram -macro -orient {R0 MX} -grid_over_boundary \
    -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
