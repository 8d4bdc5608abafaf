# Metal fill, extraction and final views

source flow/lib/common.tcl
open_stage 5_4_eco
set_block_layers

# fill metal to the density rules
density_fill -rules $platform_dir/fill.json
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
