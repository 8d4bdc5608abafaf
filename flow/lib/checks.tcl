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

# check the placement
proc check_legal_placement {} {
  global report_dir
  check_placement -verbose -report_file_name $report_dir/check_placement.txt
  puts "\[flow\] placement is legal"
}
