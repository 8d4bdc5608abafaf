# Suppressor top, functional mode

# clocks
create_clock -name clk -period 8.68 -waveform {0 4.34} [get_ports clk]
create_clock -name axi_clk -period 17.36 -waveform {0 8.68} [get_ports axi_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip keeps the clk and axi_clk pins within 0.15 ns of each other, in either direction.
# That skew is not in the layout, so it is added to the uncertainty of every path between the two clocks.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.26 + 0.15}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + 0.15}]
}

# test pins
# Scan shift and test mode are off, so the reset synchronizers and the clock gates work as in the chip.
# The flow reads this file with ::flow_context set and leaves both pins free, so that repair also sees the shift paths.
if {![info exists ::flow_context]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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

# echo input stream
set echo_inputs [get_ports {s_echo_valid s_echo_data[*] s_echo_last}]
set_input_delay {*}$clk_outside -max 3.9 $echo_inputs
set_input_delay {*}$clk_outside -min 0.0 $echo_inputs
set_output_delay {*}$clk_outside -max 3.9 [get_ports s_echo_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_echo_ready]

# detector output stream
set det_outputs [get_ports {m_det_valid m_det_data[*] m_det_last}]
set_input_delay {*}$clk_outside -max 3.5 [get_ports m_det_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_det_ready]
set_output_delay {*}$clk_outside -max 3.5 $det_outputs
set_output_delay {*}$clk_outside -min 0.0 $det_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 8.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan ports, timed in this mode at a quarter of their clock's period as in shift
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$clk_outside -max 2.17 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2.17 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$axi_outside -max 4.34 [get_ports {scan_in[10]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$axi_outside -max 4.34 [get_ports {scan_out[10]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[10]}]

# The reset pins are asynchronous and reach only the first stage of their own synchronizer.
# Bound the wire to that stage by one clk period and drop the hold check, which has no meaning for an asynchronous input.
# The flow keeps the hold check with the zero input delay below: scan shift drives the resets in step with the
# shift clock and checks their hold, which the flow can repair only in this mode's file.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
# axi_rst_n takes the same bound, the longest that the limits allow, into the axi_clk synchronizer.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports axi_rst_n]
if {![info exists ::flow_context]} {
    set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}

# test pins and resets in the flow
# With the test pins free, the flow times them like the scan inputs, so that
# repair builds their trees and fixes hold on the shift paths. They change
# only between shift and capture at the 40 ns shift clock, so their paths get
# four cycles of clk. The resets get a zero input delay, which leaves their
# setup bound as above and gives them the hold check of scan shift.
if {[info exists ::flow_context]} {
    set test_pins [get_ports {scan_en test_mode}]
    set_input_delay {*}$clk_outside -max 2.17 $test_pins
    set_input_delay {*}$clk_outside -min 0.0 $test_pins
    # count the four clk cycles in each capture clock's own periods
    set_multicycle_path -setup 4 -end -from $test_pins -to [get_clocks clk]
    set_multicycle_path -hold 3 -end -from $test_pins -to [get_clocks clk]
    set_multicycle_path -setup 2 -end -from $test_pins -to [get_clocks axi_clk]
    set_multicycle_path -hold 1 -end -from $test_pins -to [get_clocks axi_clk]
    set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
    set_input_delay {*}$axi_outside 0.0 [get_ports axi_rst_n]
}
