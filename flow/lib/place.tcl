# Repair and detailed placement

source flow/lib/common.tcl
open_stage 4_1_gpl
estimate_parasitics -placement

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
repair_design
global_connect

# legalize
detailed_placement
optimize_mirroring
check_legal_placement
check_macros

# check and save
estimate_parasitics -placement
check_supplies
check_timing_setup
save_stage 4_place
report_stage place
