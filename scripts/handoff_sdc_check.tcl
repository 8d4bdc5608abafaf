# Check of a stand-alone SDC on the hand-off netlist

set out_dir $::env(HANDOFF_DIR)
set log_dir $::env(HANDOFF_LOGS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set role [lindex [split $corner _] 0]
set sdc $out_dir/stap_${mode}_$role.sdc

proc progress {message} {
  puts "handoff sdc check: $message"
  flush stdout
}

# read the libraries, the timing netlist and its parasitics
# The SRAMs' fast view is at -55 C and stands in the -40 C corner.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}
read_liberty build/stap_tile/stap_tile_$role.lib
read_verilog $out_dir/stap.v
link_design stap
read_spef $out_dir/stap.$corner.spef
progress "read $out_dir/stap.v and $out_dir/stap.$corner.spef"

# read the SDC and count its warnings
set warnings 0
rename ::sta::sta_warn ::sta::handoff_sta_warn
proc ::sta::sta_warn {id message} {
  incr ::warnings
  ::sta::handoff_sta_warn $id $message
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::handoff_sta_warn ::sta::sta_warn
if {$warnings} {
  puts "handoff sdc check: FAIL $warnings warnings while reading $sdc"
  exit 1
}

# compare the worst slacks with the project's SDC
proc worst {min_max args} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $slack
}
set slacks {}
foreach {min_max filter} [list max {} min {} max [list -from [all_inputs -no_clocks]] min [list -from [all_inputs -no_clocks]] \
    max [list -to [all_outputs]] min [list -to [all_outputs]]] {
  lappend slacks [worst $min_max {*}$filter]
}
set stream [open $log_dir/stap_${mode}_$role.slack]
set project_slacks [read $stream]
close $stream
set failed 0
foreach label {setup hold "setup from inputs" "hold from inputs" "setup to outputs" "hold to outputs"} \
    slack $slacks project_slack $project_slacks {
  set line [format "%s %s %s: %.4f ns, project SDC %.4f ns" $mode $corner $label $slack $project_slack]
  if {abs($slack - $project_slack) > 0.0005} {
    puts "handoff sdc check: differs $line"
    incr failed
  } else {
    progress $line
  }
}
if {$failed} {
  puts "handoff sdc check: FAIL $sdc"
  exit 1
}
puts "handoff sdc check: PASS $sdc"
