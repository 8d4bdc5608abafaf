# Global route

source flow/lib/common.tcl
open_stage 4_place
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

# route and keep the congestion map
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# time with the routed estimate
estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage groute
