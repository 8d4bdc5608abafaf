# Second timing repair, by sizing, on the ECO's routed database

source flow/lib/common.tcl
open_stage 5_3_eco
set_block_layers
set block [ord::get_db_block]
read_corner_spefs 5_3_eco

# pass the database through where timing is met
# A block that needs no repair keeps the first round's files byte for byte,
# so that its views stay as they are.
set sizing_setup_margin 0.02
set sizing_hold_margin 0.05
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "\[flow\] after the first round: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= $sizing_setup_margin && $hold_slack >= $sizing_hold_margin} {
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_4_eco.odb
  foreach corner [dict keys $rc_scale] {
    file copy -force $build_dir/5_3_eco.$corner.spef $build_dir/5_4_eco.$corner.spef
  }
  puts "\[flow\] timing met, 5_3_eco passed through as 5_4_eco"
  exit
}

# note every cell's place, master and nets
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# size the paths again on the routed wires, and repair hold
# The first round times its new buffers on estimated wires. On the top's
# trial it ended at -0.483 ns once routed, and this round took it to
# -0.087 ns with three cells resized and four hold buffers (run r07).
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $sizing_setup_margin -repair_tns 100 -verbose -skip_buffering
repair_timing -hold -hold_margin $sizing_hold_margin -verbose

# legalize only the new and changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# free the wires of the changed cells' nets and route them
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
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

# repair antennas on the rerouted nets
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

# check and save
check_supplies
save_stage 5_4_eco
extract_corners 5_4_eco
report_stage eco_sizing
