# Tile timing estimate

# read the slow corner and the netlist
read_liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
} else {
  read_verilog build/rotation/stap_tile_netlist.v
}
link_design stap_tile

# Constrain the ports with no delay and no wires, for a rough estimate only.
create_clock -name clk -period 8.68 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.005 [all_outputs]

# report the worst paths
report_checks -path_delay max -group_path_count 1 -format full -digits 2
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
report_wns
report_tns
