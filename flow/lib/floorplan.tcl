# Floorplan

source flow/lib/common.tcl

# read the netlist
read_libraries $flow_corners
read_layouts
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints

# remove synthesis buffers
# ABC leaves about one buffer for every logic cell. Placement repair buffers
# the nets again from their real lengths.
remove_buffers

# swap in scan flip-flops
# This must come before the power grid, because scan_replace crashes on this
# kit once the grid exists. The chains are stitched after global placement.
scan_replace

# place the block
source flow/$block/floorplan.tcl
check_macros
set_block_layers
source $platform_dir/tapcell.tcl

save_stage 2_floorplan
report_stage floorplan
