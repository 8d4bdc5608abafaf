# Filler and detailed route

source flow/lib/common.tcl
open_stage 5_1_grt
set_block_layers

# fill the rows before routing
# The kit's decap cells are left out, since they break Metal1 rules beside
# some cells once routed.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_legal_placement

# route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# repair antennas and route again
for {set round 1} {$round <= 3 && [check_antennas -report_file $report_dir/route_antennas.txt] > 0} {incr round} {
  puts "\[flow\] antenna repair round $round"
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  check_legal_placement
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.txt

# check and save
set violations [detailed_route_num_drvs]
puts "\[flow\] $violations routing violations"
save_stage 5_route
report_stage route
