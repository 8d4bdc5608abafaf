# Rotation tile settings

# design
set top stap_tile
set sdc_files {constraints/stap_tile_func.sdc}
set flow_corners {slow_1p08V_125C fast_1p32V_m40C}
set report_corner slow_1p08V_125C

# synthesis
set synth_clock_ps 8680
set synth_blackboxes {}

# floorplan
set target_utilization 0.62
set utilization_tolerance 0.02
set die_aspect 1.0
set min_routing_layer Metal2
set max_routing_layer Metal4
set pin_edges {north *}

# power grid
set supply_pin_layer Metal5

# scan
set scan_chains 2
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_stages {}

# placement
set place_density 0.70

# clock tree and repair
# Given the whole list, the tree builder took the 16x buffer for nearly every
# branch, so the branches are held to the 4x and 8x buffers.
set cts_args {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80
  -distance_between_buffers 150 -root_buf sg13g2_buf_16
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -repair_clock_nets}
set setup_margin 0.05
set hold_margin 0.08
