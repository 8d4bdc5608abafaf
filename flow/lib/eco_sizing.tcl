# Second repair on the ECO's routed database: electrical misses, then timing by sizing

source flow/lib/common.tcl
source flow/lib/electrical.tcl
# the typical corner too, at which sign-off holds register clock pins to
# 150 ps of slew
set clock_scene typ_1p20V_25C
lappend flow_corners $clock_scene
open_stage 5_3_eco
set_block_layers
set block [ord::get_db_block]
read_corner_spefs 5_3_eco

# pass the database through where timing and the electrical limits are met
# A block that needs no repair keeps the first round's files byte for byte,
# so that its views stay as they are. Clock pins get 20 ps of margin on
# sign-off's limit. The loads of a tie that reaches further than 500 um get
# ties of their own, one for each group within 100 um: on the top's first
# build a tie shared by four SRAM BIST pins and three tiles' pins over 2.9 mm
# gave 0.78 ns of slew at slow (run r07). 606 of its ties reach over 100 um,
# to flops' reset pins, within the limits.
set sizing_setup_margin 0.02
set sizing_hold_margin 0.05
set clock_slew_limit 0.13
set tie_span 500
set tie_radius 100
# SRAM outputs are held to 90% of the 64 fF limit in their views. One output
# at 64.6 fF failed sign-off in run r08, since the timer's violator list
# drops a pin less than 1 fF over.
set macro_scene slow_1p08V_125C
set macro_limit 0.0576
# An input whose nearest load is further than input_reach from its pin gets a
# buffer there. On the release 1.1 top every other input had a cell within
# 62 um.
set input_reach 100
# The top instead wants every data input buffered, and every output driven,
# by a cell of its own within port_cell_reach um of the pin, so that the
# hand-off views do not depend on where the placer put the first cell. Behind
# sg13g2_buf_1 the views read one input 20.3 ps optimistic, whose first cell
# stood 51 um from the pin (run r12). A cell placed at the pin is legalized
# among its neighbours there.
if {$top eq "stap"} {
  set port_cell_reach 20
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set misses [electrical_misses $clock_scene $clock_slew_limit $tie_span $macro_scene $macro_limit]
# A level that sets port_cell_reach instead wants every data input buffered,
# and every output driven, by a cell of its own within that reach of the pin.
proc port_misses {} {
  global port_cell_reach input_reach
  if {[info exists port_cell_reach]} {
    return [list inputs [unbuffered_inputs $port_cell_reach] outputs [undriven_outputs $port_cell_reach]]
  }
  return [list inputs [far_inputs $input_reach] outputs {}]
}
proc port_miss_count {} {
  set misses [port_misses]
  return [expr {[llength [dict get $misses inputs]] + [llength [dict get $misses outputs]]}]
}
set port_miss_count [port_miss_count]
puts [format "\[flow\] after the first round: setup %.3f ns, hold %.3f ns, electrical misses %s, ports without a cell at the pin %d" \
  $setup_slack $hold_slack $misses $port_miss_count]
set electrical_met [expr {[tcl::mathop::+ {*}[dict values $misses]] == 0 && $port_miss_count == 0}]
if {$setup_slack >= $sizing_setup_margin && $hold_slack >= $sizing_hold_margin && $electrical_met} {
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_4_eco.odb
  foreach corner [dict keys $rc_scale] {
    file copy -force $build_dir/5_3_eco.$corner.spef $build_dir/5_4_eco.$corner.spef
  }
  puts "\[flow\] timing and the electrical limits met, 5_3_eco passed through as 5_4_eco"
  exit
}

# note every cell's place, master and nets
set before [electrical_snapshot]

# mend the electrical misses
# Inputs far from their first cell first, then ties, then the register clock
# pins, each of which gets a buffer of its own beside it, then slew and load
# pin by pin on the routed wires.
# repair_design found the top's 26 capacitance misses, but with no estimate
# for the nets that it changed it left 19 of them (run r08).
remove_fillers
global_route -start_incremental
if {$top eq "stap"} {
  set moved_ports [move_north_pins {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} $macro_halo 1.44]
}
set port_misses [port_misses]
# every moved port must get a new cell, whose edit reroutes the port's net
if {[info exists moved_ports]} {
  set mended [lmap entry [concat [dict get $port_misses inputs] [dict get $port_misses outputs]] { lindex $entry 0 }]
  foreach port $moved_ports {
    set net [[$block findBTerm $port] getNet]
    if {$port ni $mended && $net ne "NULL" && [llength [$net getITerms]]} {
      error "moved port $port gets no cell of its own"
    }
  }
}
buffer_inputs [dict get $port_misses inputs] sg13g2_buf_4
drive_outputs [dict get $port_misses outputs] sg13g2_buf_4
split_far_ties $tie_span $tie_radius
buffer_clock_pins [slow_clock_pins $clock_scene $clock_slew_limit] sg13g2_buf_2
repair_electrical_pins sg13g2_buf_4 $macro_scene $macro_limit

# size the paths again on the routed wires, and repair hold
# The first round times its new buffers on estimated wires. On the top's
# trial it ended at -0.483 ns once routed, and this round took it to
# -0.087 ns with three cells resized and four hold buffers (run r07).
repair_timing -setup -setup_margin $sizing_setup_margin -repair_tns 100 -verbose -skip_buffering
repair_timing -hold -hold_margin $sizing_hold_margin -verbose
repair_electrical_pins sg13g2_buf_4 $macro_scene $macro_limit

# narrow the metals' cumulative antenna limits by margin percent
# The kit's LEF gives the metals a cumulative limit only, and the -ratio_margin
# of repair_antennas narrows partial limits only, so no margin reached them.
# OpenROAD also leaves out the metal inside cells and macros, which the kit's
# deck counts: three gates of the release 1.1 top at 198.5 to 199.9 here were
# at 200.5 to 208.6 in the deck. The old limits are returned, to be put back
# before the database is saved.
proc narrow_antenna_limits {margin} {
  set limits {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    dict set limits [$layer getName] [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * (1 - $margin / 100.0)}]
  }
  return $limits
}

proc restore_antenna_limits {limits} {
  dict for {name limit} $limits {
    [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $limit
  }
}

# legalize the new, moved and resized cells, reroute the changed nets,
# repair antennas on every net within the margin, save and extract
proc reroute_changes {before} {
  global block report_dir
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [lindex [electrical_cell_state $inst] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set nets [electrical_dirty_nets $before]
  puts "\[flow\] rerouting [dict size $nets] nets"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/eco_sizing_congestion.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_legal_placement
  detailed_route -output_drc $report_dir/eco_sizing_drc.rpt -droute_end_iter 64 -verbose 1

  set limits [narrow_antenna_limits 10]
  for {set round 1} {$round <= 5 && [check_antennas -report_file $report_dir/eco_sizing_antennas.txt] > 0} {incr round} {
    puts "\[flow\] antenna repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_fill_1 sg13g2_fill_2}
    global_connect
    check_legal_placement
    detailed_route -output_drc $report_dir/eco_sizing_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $report_dir/eco_sizing_antennas.txt
  restore_antenna_limits $limits
  check_supplies
  save_stage 5_4_eco
  extract_corners 5_4_eco
}
reroute_changes $before

# mend what the routed wires still miss
# On the top, the reroute left three pins over their slew limit that the
# edits before it had not shown (run r08), and after the AXI4-Lite pins moved
# two passes left one output buffer over its capacitance limit (run r13).
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses [electrical_misses $clock_scene $clock_slew_limit $tie_span $macro_scene $macro_limit]
  puts [format "\[flow\] routed, pass %d: setup %.3f ns, hold %.3f ns, electrical misses %s" \
    $pass [worst_slack -max] [worst_slack -min] $misses]
  if {[tcl::mathop::+ {*}[dict values $misses]] == 0} break
  set before [electrical_snapshot]
  remove_fillers
  global_route -start_incremental
  set ::electrical_buffered {}
  repair_electrical_pins sg13g2_buf_4 $macro_scene $macro_limit
  reroute_changes $before
}

# report
# A port left without its cell at the pin, after legalization, fails the
# stage once the database is saved.
report_stage eco_sizing
set port_misses [port_misses]
foreach side {inputs outputs} {
  foreach entry [dict get $port_misses $side] {
    puts [format "\[flow\] %s %s: nearest cell %.0f um from the pin" [string range $side 0 end-1] [lindex $entry 0] [lindex $entry 2]]
  }
}
set misses [electrical_misses $clock_scene $clock_slew_limit $tie_span $macro_scene $macro_limit]
puts [format "\[flow\] after the second round: setup %.3f ns, hold %.3f ns, electrical misses %s" \
  [worst_slack -max] [worst_slack -min] $misses]
report_check_types -max_slew -max_capacitance -max_count 20 -no_line_splits > $report_dir/eco_sizing_electrical.txt
if {[port_miss_count] > 0} {
  error "[port_miss_count] ports without a cell of their own at the pin"
}
