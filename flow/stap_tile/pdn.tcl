# Rotation tile power grid

# The grid ends on Metal5, whose straps are the tile's supply pins. The top's
# TopMetal1 straps cross them and join them through TopVia1.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins Metal5

# rails and straps
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch 60.48 -offset 15.12
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -offset 7.56 -extend_to_boundary

# vias
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

pdngen
