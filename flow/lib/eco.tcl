# Timing repair on the routed database

source flow/lib/common.tcl
open_stage 5_2_route
set_block_layers
set block [ord::get_db_block]

# time with the parasitics extracted after the route, at each corner
read_corner_spefs 5_2_route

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

# repair slew and load, setup and hold, with the fillers out of the rows
# The margins are below the earlier stages', since the parasitics are now
# extracted at each corner as sign-off extracts them. Hold comes after setup,
# so that setup repair can't undo it. A second repair_design after them
# stopped with RSZ-0074 on a resized cell's net, whose incremental global
# route it could not read.
set eco_hold_margin 0.05
set eco_setup_margin 0.02
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# legalize only the new and changed cells
# Every other cell stays where it is, so that the clock tree and the routed
# neighbourhood keep their places.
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

# free the wires of every net whose cells were added, moved, resized or rewired
set nets {}
foreach inst [$block getInsts] {
  set now [cell_state $inst]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# fill the rows again and route
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_legal_placement
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# repair antennas on the rerouted nets
# Three rounds left one net of the top over the ratio in run r05.
for {set round 1} {$round <= 5 && [check_antennas -report_file $report_dir/eco_antennas.txt] > 0} {incr round} {
  puts "\[flow\] antenna repair round $round"
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_legal_placement
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/eco_antennas.txt

# check and save
check_supplies
save_stage 5_3_eco
extract_corners 5_3_eco
report_stage eco
