# Port slacks of the top as sign-off times it

source flow/lib/common.tcl
source scripts/handoff_port_slacks.tcl
set work $::env(CHECK_WORK)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

read_libraries [list $corner]
read_db $build_dir/6_final.odb
set spef $build_dir/6_final.$corner.spef
read_spef $spef
puts "handoff check: reference read $build_dir/6_final.odb and $spef"

# read the project's SDC as sign-off does, then the parasitics again
# A load set before the SDC asks for arrivals is timed wrongly until the SPEF
# is read again.
unset -nocomplain ::flow_context
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(CHECK_DRIVER) ne ""} {
  set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin X [all_inputs -no_clocks]
  puts "handoff check: reference inputs but the clocks driven by $::env(CHECK_DRIVER)"
}
read_spef $spef

set start [clock seconds]
write_port_slacks $work/reference_${mode}_$corner.tsv [concat [all_inputs -no_clocks] [all_outputs]]
puts [format "handoff check: reference %s %s, worst setup %.4f hold %.4f ns, port slacks in %d s" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[clock seconds] - $start}]]
