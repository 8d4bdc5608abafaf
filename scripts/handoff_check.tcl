# Integrator's timing of one stap instance

source scripts/handoff_port_slacks.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# read the kit and the block's views alone
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $::env(CHECK_LEF)
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design stap_wrapper
puts "handoff check: wrapper linked with $::env(CHECK_LEF) and $::env(CHECK_LIB)"

read_sdc $::env(CHECK_SDC)
write_port_slacks $::env(CHECK_WORK)/wrapper_${mode}_$corner.tsv [concat [all_inputs -no_clocks] [all_outputs]]
puts [format "handoff check: wrapper %s %s, worst setup %.4f hold %.4f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
