# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of the block and its SRAMs
# ----------------------------------------------------------------------

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Standard-cell grid
# ======================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to
# the chip grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.00 -spacing 6.00 -pitch 100.80 -offset 20.00

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ======================================================================
# SRAM grid
# ======================================================================

# The SRAM supply pins run upright on Metal4, so horizontal Metal5
# straps cross them and carry the supply up to TopMetal1. Their pitch
# puts at least two pairs over the periphery supply (VDD!, lower 39 um)
# and three over the array supply (VDDARRAY!).
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {10 10 10 10} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5    -width 2.00 -spacing 2.00 -pitch 16.00 -offset 4.00

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
