# Driver delay at each pin of one stap

source scripts/handoff_port_arrivals.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# read the kit and the view alone, as the chip does
read_liberty $platform_dir/lib/sg13g2_stdcell_$::env(PINS_CORNER).lib
read_liberty $::env(PINS_LIB)
read_verilog $::env(PINS_WRAPPER)
link_design stap_wrapper

# drive every input with the specification's driver from an ideal edge
set clocks {}
foreach {name period fall} $::env(PINS_CLOCKS) {
  create_clock -name $name -period $period -waveform [list 0 $fall] [get_ports $name]
  lappend clocks $name
}
set_propagated_clock [all_clocks]
set data [all_inputs -no_clocks]
set_input_delay 0.0 -clock [lindex $clocks 0] $data
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
# time the wrapper before the arrivals are read, or sta crashes
sta::worst_slack_cmd max
write_pin_arrivals $::env(PINS_OUT) u_stap [all_inputs]
