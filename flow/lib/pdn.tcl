# Power grid

source flow/lib/common.tcl
open_stage 2_floorplan

# connect the cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# build the block's grid
source flow/$block/pdn.tcl
global_connect

check_supplies

save_stage 3_pdn
report_stage pdn
