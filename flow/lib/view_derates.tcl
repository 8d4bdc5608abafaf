# Derate offsets of a timing view

# Write, for each data input and each edge at it, how much the block's own 5%
# derates take from the worst setup and hold slack, at each pair of clock and
# data slews in points (none: the slews as set). write_timing_model leaves the
# derates out, so scripts/view_liberty.py adds these offsets to the view's
# check arcs. Call it after the last write_timing_model, since it changes the
# session's constraints.
proc write_derate_offsets {file clock_port points} {
  set inputs [all_inputs -no_clocks]

  # find the launch clock of each input
  # The SDC may launch an input from a register's clock pin (at_mean_arrival),
  # whose late arrival the derate would count too. An ideal launch from the
  # same clock leaves only the data path and the capture clock inside.
  set launch [dict create]
  set unclocked {}
  foreach port $inputs {
    set name [get_full_name $port]
    set capture ""
    foreach min_max {max min} {
      foreach path_end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path_end startpoint_clock]
        if {$clock ne "" && $clock ne "NULL"} {
          dict set launch $name [get_name $clock]
        }
        set clock [get_property $path_end endpoint_clock]
        if {$clock ne "" && $clock ne "NULL"} {
          set capture [get_name $clock]
        }
      }
    }
    # time a bounded asynchronous input from its capture clock
    # Its view holds a setup arc to that clock's pin, which the derates move
    # as they move a clocked input's.
    if {![dict exists $launch $name] && $capture ne ""} {
      dict set launch $name $capture
      lappend unclocked $name
    }
  }
  foreach name $unclocked {
    unset_path_exceptions -from [get_ports $name]
  }
  foreach name [dict keys $launch] {
    set port [get_ports $name]
    unset_input_delay $port
    set_input_delay 0.0 -clock [get_clocks [dict get $launch $name]] $port
  }
  if {![llength $points]} {
    set points {{- -}}
  }

  # time each input with the derates and without, at each pair of slews
  set slacks [dict create]
  foreach state {derated underated} {
    if {$state eq "underated"} {
      unset_timing_derate
    }
    foreach point $points {
      lassign $point clock_slew data_slew
      if {$clock_slew ne "-"} {
        set_input_transition $clock_slew $clock_port
        set_input_transition $data_slew $inputs
      }
      # read the worst slack through each port, which is that of its worst path
      foreach name [dict keys $launch] {
        set port [get_ports $name]
        foreach {side min_max} {setup max hold min} {
          foreach edge {rise fall} {
            set slack [get_property $port slack_${min_max}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
              set slack ""
            }
            dict set slacks $name $side $edge $point $state $slack
          }
        }
      }
    }
  }

  # write one line an input, side, edge and pair of slews
  set stream [open $file w]
  puts $stream "# port\tside\tedge\tclock\tclock_slew_ns\tdata_slew_ns\tderated_ns\tunderated_ns\toffset_ns"
  set count 0
  foreach name [dict keys $launch] {
    foreach side {setup hold} {
      foreach edge {rise fall} {
        foreach point $points {
          set derated [dict get $slacks $name $side $edge $point derated]
          set underated [dict get $slacks $name $side $edge $point underated]
          if {$derated eq "" && $underated eq ""} {
            continue
          }
          if {$derated eq "" || $underated eq ""} {
            error "$name $side $edge is timed only [expr {$derated eq "" ? "without" : "with"}] the derates"
          }
          puts $stream [format "%s\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $side $edge [dict get $launch $name] \
            {*}$point $derated $underated [expr {$underated - $derated}]]
          incr count
        }
      }
    }
  }
  close $stream
  puts "\[flow\] derate offsets of $count checks on [dict size $launch] inputs at [llength $points] slew pairs in $file,\
    [llength $unclocked] asynchronous inputs timed from their capture clock"
}
