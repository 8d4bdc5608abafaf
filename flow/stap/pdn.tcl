# Suppressor top power grid

# connect the SRAM supplies
# The periphery pins (VDD!) and the array pins (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Cell rails climb to TopMetal1 straps, which are the top's supply pins and
# run over the SRAMs and the tiles. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 27.24 -pitch 60.48 -offset 15.12 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAM supply pins run upright on Metal4. Metal5 straps cross them every
# 10 um, so that each net meets the short periphery pins (VDD!, below 38.8 um)
# as well as the array pins, and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -voltage_domains CORE -cells [list $echo_sram $bank_sram] \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# tile grids
# A tile's supply pins are its Metal5 straps. The TopMetal1 straps cross them
# and join them through TopVia1.
define_pdn_grid -macro -name tile -voltage_domains CORE -cells stap_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
