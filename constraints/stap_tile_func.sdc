# Rotation tile, functional mode

# main clock
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
# Scan shift and test mode are off in functional timing. The flow reads this
# file with ::flow_context set and leaves both pins free, so that placement and
# repair also see the shift paths.
if {![info exists ::flow_context]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Both pins change only between shift and capture, at the 40 ns shift
  # clock, so the flow gives their paths four cycles of the main clock.
  set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
}

# electrical limits
set_max_fanout 8 [current_design]

# port drive and load
# A timing model leaves the driver out, because write_timing_model would count
# it into every arc of the view.
if {![info exists ::flow_context] || $::flow_context ne "timing_model"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ports to and from the top
# Every path between the top and a tile runs from a flip-flop on one side to
# a flip-flop on the other in one cycle. The tile keeps 2.42 ns of the cycle
# for its side of each port and leaves 6.0 ns outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 6.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 6.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
