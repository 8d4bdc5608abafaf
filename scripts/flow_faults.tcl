# Stage checks on a broken input

source flow/lib/common.tcl
set fault $::env(FAULT)
set checks $::env(FAULT_CHECKS)

# keep the flow's own reports
set report_dir $build_dir/faults/$fault
file mkdir $report_dir

read_libraries $flow_corners
read_db $::env(FAULT_DB)
set block_db [ord::get_db_block]

# pick a standard cell with a supply pin
proc first_cell {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCoreAutoPlaceable] && ![string match sg13g2_tie* [$master getName]] &&
        [$master findMTerm VDD] ne "NULL"} {
      return $inst
    }
  }
  error "no standard cell to break"
}

# plant the fault
switch $fault {
  clean {}
  unmatched_name {
    set scratch $report_dir/unmatched.sdc
    set stream [open $scratch w]
    puts $stream {set_input_delay 1.0 -clock clk [get_ports no_such_port]}
    close $stream
    lappend sdc_files $scratch
  }
  unconstrained_output {
    set scratch $report_dir/no_output_delay.sdc
    set stream [open $scratch w]
    set dropped 0
    foreach sdc $sdc_files {
      set source [open $sdc]
      foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*set_output_delay\s} $line]} {
          incr dropped
        } else {
          puts $stream $line
        }
      }
      close $source
    }
    close $stream
    if {$dropped == 0} {
      error "no set_output_delay to drop in $sdc_files"
    }
    puts "\[fault\] dropped $dropped set_output_delay lines"
    set sdc_files [list $scratch]
  }
  unconnected_supply {
    set inst [first_cell]
    [$inst findITerm VDD] disconnect
    puts "\[fault\] disconnected [$inst getName]/VDD"
  }
  overlapping_cells {
    set inst [first_cell]
    foreach other [$block_db getInsts] {
      if {$other ne $inst && [[$other getMaster] isCoreAutoPlaceable] && [$other getPlacementStatus] eq "PLACED"} {
        break
      }
    }
    $other setLocation {*}[$inst getLocation]
    puts "\[fault\] moved [$other getName] onto [$inst getName]"
  }
  overlapping_macros {
    set macros {}
    foreach inst [$block_db getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    if {[llength $macros] < 2} {
      error "fewer than two macros to overlap"
    }
    lassign $macros first second
    set status [$second getPlacementStatus]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus $status
    puts "\[fault\] moved [$second getName] onto [$first getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

# run the stage checks
read_constraints
foreach check $checks {
  switch $check {
    setup { check_timing_setup }
    supplies { check_supplies }
    placement { check_legal_placement }
    macros { check_macros }
    default { error "unknown check $check" }
  }
}
puts "\[fault\] every check passed"
