# Global route

source flow/lib/common.tcl
source flow/lib/repair.tcl
if {[file exists flow/$block/antenna.tcl]} {
  source flow/$block/antenna.tcl
}
open_stage 4_cts
set_block_layers

# derate the lower layers, which the pin access crowds
# Metal2 and Metal3 carry most of the short nets, so they get less capacity
# than the upper layers. A block without Metal5 keeps Metal3 at 0.15.
set_global_routing_layer_adjustment Metal2 0.65
if {$max_routing_layer eq "Metal5"} {
  set_global_routing_layer_adjustment Metal3 0.5
} else {
  set_global_routing_layer_adjustment Metal3 0.15
}
set_global_routing_layer_adjustment Metal4 0.15
if {$max_routing_layer eq "Metal5"} {
  set_global_routing_layer_adjustment Metal5 0.15
}

# put diodes at the inputs of hardened blocks
# Their abstracts carry no antenna values, so the router can't see the gates
# behind their pins.
if {[info commands place_block_diodes] ne ""} {
  place_block_diodes
}

# route and keep the congestion map
pin_access
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_pre_repair

# repair with the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_setup $setup_margin {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair_timing.rpt

# repair antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_legal_placement
check_antennas -report_file $report_dir/groute_antennas.txt

# check and save
estimate_parasitics -global_routing
check_supplies
save_stage 5_1_grt
report_clock_arrivals groute
report_stage groute
