# Stage checks

# check the supply of every cell
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] ne "NULL"} continue
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are unconnected"
  }
  puts "\[flow\] every supply pin is connected"
}

# check the timing setup
# Fail on an unclocked register, an unconstrained endpoint, a loop or a
# missing port delay.
proc check_timing_setup {} {
  global report_dir
  if {![check_setup -verbose > $report_dir/check_setup.txt]} {
    error "check_setup found problems, see $report_dir/check_setup.txt"
  }
  set stream [open $report_dir/check_setup.txt]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    error "check_setup found problems, see $report_dir/check_setup.txt"
  }
  puts "\[flow\] check_setup is clean"
}

# check the macros
# Every macro must be fixed, lie inside the core on the row and site grid
# and overlap no other macro. check_placement judges only the standard cells.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend errors "$name is off the row and site grid"
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    lassign [lindex $macros $first] name box
    foreach other [lrange $macros [expr {$first + 1}] end] {
      lassign $other other_name other_box
      if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
          [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        lappend errors "$name overlaps $other_name"
      }
    }
  }
  foreach error [lrange $errors 0 9] {
    puts "illegal macro placement: $error"
  }
  if {[llength $errors] > 0} {
    error "[llength $errors] illegal macro placements"
  }
  puts "\[flow\] [llength $macros] macros are placed legally"
}

# check the placement
proc check_legal_placement {} {
  global report_dir
  check_placement -verbose -report_file_name $report_dir/check_placement.txt
  puts "\[flow\] placement is legal"
}
