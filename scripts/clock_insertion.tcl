# Clock insertion delay of the final top

set corner $::env(CLOCK_CORNER)
set build_dir $::env(CLOCK_BUILD)
set tile_views $::env(CLOCK_TILE_VIEWS)
set report $::env(CLOCK_REPORT)
set role [dict get {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast} $corner]

# read the layout and one corner's views
# One corner a session, because with several loaded the views mix their latencies.
# The SRAMs' -55 C view stands in the fast corner.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
puts "clock_insertion: reading $build_dir/6_final.odb at $corner"
read_db $build_dir/6_final.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}
read_liberty $tile_views/stap_tile_$role.lib
read_spef $build_dir/6_final.$corner.spef

# read the functional constraints as sign-off does
set ::clock_tree_built 1
read_sdc constraints/stap_func.sdc
set_propagated_clock [all_clocks]

# sum up the registers' clock pins
# Macro clock pins are left out, as sign-off leaves them out of its latency.
# The first column is the latest arrival at a cell input on the pin's own net,
# which is the assumed driver's delay and the pin's wire.
set stream [open $report w]
puts $stream "Clock arrivals of stap at $corner, from the clock edge at the driver of each clock pin\n"
puts $stream [format "%-8s %6s %8s %8s %8s %8s" clock sinks first_ns min_ns mean_ns max_ns]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {1e9 * [lindex [dict values $corners] 0]}]
  }
  set first {}
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    lappend first [expr {1e9 * [lindex [dict values $arrival] 0]}]
  }
  set line [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $times] \
    [tcl::mathfunc::max {*}$first] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  puts $stream $line
  puts "clock_insertion: $line"
}

# list the macro clock pins
puts $stream ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK clk} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin eq ""} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      puts $stream [format "%-8s %s %.3f" $clock [get_full_name $pin] [expr {1e9 * [lindex [dict values $corners] 0]}]]
    }
  }
}

# show the load on the clock pins
foreach clock {clk axi_clk} {
  sta::redirect_string_begin
  report_net -digits 4 $clock
  puts $stream "\n[string trim [sta::redirect_string_end]]"
}
close $stream
puts "clock_insertion: wrote $report"
