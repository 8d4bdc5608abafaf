# Metal fill, extraction and final views

source flow/lib/common.tcl
source flow/lib/fill_clearance.tcl
source flow/lib/port_nets.tcl
open_stage 5_4_eco
set_block_layers
puts "\[flow\] [name_port_nets] port nets given their port's name"

# fill metal to the density rules on the block's own layers
# TopMetal2 above the top is the chip's, and TopMetal1 above a tile carries
# the top's straps, so neither is filled there.
set fill_layers [dict get {
  stap {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  stap_tile {Metal1 Metal2 Metal3 Metal4 Metal5}
} $top]
puts "\[flow\] [exec python3 scripts/fill_rules.py $platform_dir/fill.json $build_dir/fill.json {*}$fill_layers]"
density_fill -rules $build_dir/fill.json

# clear the fill beside the paths that it slows most
# Neither the flow's extraction nor sign-off's reads fill. With the fill as
# grounded metal, the setup slack of the r12 top at slow fell from 0.072 to
# -0.316 ns, with 0.58 ns lost on one endpoint, most of it on long wires
# driven by small buffers and on the clock ports' wires (run r13). Each round
# here times the block with its fill grounded and removes the fill within
# 1.5 um of each wire of a path under 0.1 ns of setup slack, and within
# 0.5 um on the layers above and below; a net still on such a path gets 3.0
# and 1.5 um, then 5.0 and 3.0 um. make fill-timing checks the result against
# sign-off.
lassign [clear_fill_for_timing 0.1 {{1.5 0.5} {3.0 1.5} {5.0 3.0}} 4] fill_setup fill_hold
global_connect
check_supplies

# save the database, the DEF for the GDS and the netlist
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build_dir/6_final.v

# extract and report
# The kit's extraction rules hold one nominal corner, which each corner's copy
# scales as sign-off does.
extract_corners 6_final
report_clock_arrivals final
report_stage final
