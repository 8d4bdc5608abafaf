# Liberty view of the top in one mode at one corner

source flow/lib/common.tcl
set out_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set role [lindex [split $corner _] 0]
set project_sdc constraints/${top}_$mode.sdc

# read one corner only
# With several corners loaded, every view would get the slow corner's
# clock-to-output.
read_libraries [list $corner]
read_db $build_dir/6_final.odb
puts "handoff liberty: read $build_dir/6_final.odb at $corner"

# read the mode's SDC as sign-off does, without port drivers
# Without ::flow_context the SDC holds scan_en and test_mode at the mode's
# values, so the view keeps only that mode's arcs. The top's SDC sets
# sg13g2_buf_2 on every input, and write_timing_model would count that driver
# into every arc of the view. The command is held back while the SDC is read,
# because a change to the SDC would rerun every stage of the top.
unset -nocomplain ::flow_context
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $project_sdc
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# check the test pins
set held [dict create func 0 shift 1]
foreach name {scan_en test_mode} {
  set value [sta::pin_case_logic_value [sta::find_pin $name]]
  if {$value ne [dict get $held $mode]} {
    error "$name is '$value' in $mode after $project_sdc, not [dict get $held $mode]"
  }
}
puts "handoff liberty: read $project_sdc, scan_en and test_mode held at [dict get $held $mode]"

# give each input the slew of the specification's driver
# With an ideal edge at clk, the root buffers of the clock tree ran 0.2 ns
# faster than behind the 0.66 ns slew that sg13g2_buf_2 gives into the clk
# pin at slow, and every clock-to-output arc came out that much short. The
# slews are those that the SDC step measured with the project's SDC.
set slews $::env(HANDOFF_LOGS)/port_slews_${mode}_$corner.tsv
set stream [open $slews]
set count 0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line name rise fall
  set_input_transition -rise $rise [get_ports $name]
  set_input_transition -fall $fall [get_ports $name]
  incr count
}
close $stream
if {$count != [llength [all_inputs]]} {
  error "slews for $count of [llength [all_inputs]] inputs in $slews"
}
puts "handoff liberty: input slews of the specification's driver on $count inputs"

set spef $build_dir/6_final.$corner.spef
read_spef $spef
puts "handoff liberty: read $spef"

# write the view without the derates
set underated $::env(HANDOFF_LOGS)/${top}_${mode}_$role.underated.lib
write_timing_model -library_name ${top}_${mode}_$role -cell_name $top $underated
puts "handoff liberty: wrote $underated"

# measure what the block's own derates take from each input's margins
source flow/lib/view_derates.tcl
write_derate_offsets $::env(HANDOFF_LOGS)/${top}_${mode}_$role.derates.tsv {} {}

# measure the specification's driver into each input's net
source scripts/handoff_port_arrivals.tcl
set wire [load_arrivals [all_inputs]]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
write_load_arrivals $::env(HANDOFF_LOGS)/${top}_${mode}_$role.loads.tsv [all_inputs] $wire [load_arrivals [all_inputs]]
