# Suppressor top settings

# design
set top stap
set sdc_files {constraints/stap_func.sdc}
set flow_corners {slow_1p08V_125C fast_1p32V_m40C}
set report_corner slow_1p08V_125C

# macro views
# The tile's views come from its own flow. TILE_VIEWS points the top at another
# folder of views with the same names while the tile is not yet hardened.
set tile_views build/stap_tile
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set echo_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set bank_sram RM_IHPSG13_1P_256x48_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$echo_sram.lef $sram_dir/lef/$bank_sram.lef $tile_views/stap_tile.lef]
set extra_lefs $macro_lefs

# The SRAMs' fast view is at -55 C and stands in the -40 C corner.
set macro_libs {}
foreach {corner sram_corner role} {slow_1p08V_125C slow_1p08V_125C slow typ_1p20V_25C typ_1p20V_25C typ
    fast_1p32V_m40C fast_1p32V_m55C fast} {
  set extra_libs($corner) [list $sram_dir/lib/${echo_sram}_$sram_corner.lib \
    $sram_dir/lib/${bank_sram}_$sram_corner.lib $tile_views/stap_tile_$role.lib]
  lappend macro_libs {*}$extra_libs($corner)
}

# synthesis
set synth_clock_ps 8680
set synth_blackboxes {stap_tile}

# floorplan
set target_utilization 0.56
set utilization_tolerance 0.02
set die_aspect 2.2
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_edges {west s_echo_* east m_det_* north *}
set macro_halo 40.0
# SRAMs face their pins south to the tiles, and the tiles keep theirs north
set macro_orientation {RM_IHPSG13_1P_* R0 stap_tile R0}
set tile_master stap_tile
set max_tile_channel 20.0

# power grid
set supply_pin_layer TopMetal1

# scan
# Chains 0 to 7 run through the tiles, which the RTL wires to the top's
# ports. The top's own flops form chains 8 and 9 on clk and 10 on axi_clk,
# stitched by flow/stap/scan.tcl.
set scan_chains 11
set scan_chain_clocks {8 clk 9 clk 10 axi_clk}
set scan_stitch stitch_top_chains
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_stages {u_rst_sync.meta* u_axi_rst_sync.meta*}

# placement
set place_density 0.62

# clock tree and repair
# On 4x and 8x buffers a buffer every 150 um took 18 to 19 levels and 3.4 ns
# at slow across the 4 mm die (run r05). With 8x and 16x buffers every 400 um
# the same placement got 2.3 ns, 1,052 clock buffers against 1,212, and the
# registers' arrivals spread over 0.44 ns against 0.33 ns.
set cts_args {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80
  -distance_between_buffers 400 -root_buf sg13g2_buf_16
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets}
set setup_margin 0.05
set hold_margin 0.08
set tile_latency_file $tile_views/stap_tile_slow.latency
