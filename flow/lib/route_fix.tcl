# Reroute the nets at the router's last markers

source flow/lib/common.tcl
open_stage 5_route
set_block_layers
set block [ord::get_db_block]

# count the markers of a router report
proc marker_count {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "$report holds no marker that this script can read"
  }
  return $count
}

# find the signal nets named in the markers
proc marked_nets {report} {
  set names {}
  if {![file exists $report]} {
    error "no router report $report"
  }
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {![string match *srcs:* $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

# destroy their wires and route them again
# The router keeps every other wire, so the marked nets meet a new
# neighbourhood, which clears markers that its repair loop could not.
for {set round 1} {$round <= 3} {incr round} {
  set violations [marker_count $report_dir/route_drc.rpt]
  puts "\[flow\] round $round starts with $violations routing violations"
  if {$violations == 0} break
  set nets {}
  foreach name [marked_nets $report_dir/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    puts "\[flow\] no signal net to reroute"
    break
  }
  puts "\[flow\] rerouting [llength $nets] nets: [lmap net [lrange $nets 0 9] {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/route_fix_antennas.txt

# check and save
puts "\[flow\] [marker_count $report_dir/route_drc.rpt] routing violations"
save_stage 5_2_route

# extract for the timing repair
# Extraction drops the router's patches from the wires in memory, so it comes
# after the database is saved, and the repair session reads the SPEF.
extract_corners 5_2_route
report_stage route_fix
