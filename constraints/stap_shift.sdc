# Suppressor top, scan shift mode

# clocks, both at the tester's 25 MHz with aligned edges
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20.0} [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip keeps the clk and axi_clk pins within 0.15 ns of each other, in either direction.
# That skew is not in the layout, so it is added to the uncertainty of every path between the two clocks.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.26 + 0.15}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + 0.15}]
}

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode passes the reset pins through their synchronizers and holds every clock gate open.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# clk domain ports, chains 0 to 9 and the reset, which the tester drives in step with the shift clock
set clk_inputs [get_ports {rst_n s_echo_valid s_echo_data[*] s_echo_last m_det_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_outputs [get_ports {s_echo_ready m_det_valid m_det_data[*] m_det_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# axi_clk domain ports, chain 10 and the reset
set axi_inputs [get_ports {axi_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[10]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[10]}]
set_input_delay {*}$axi_outside -max 10.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 10.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
