# Worst slack at each port

# write one line a port and side: port, direction, side, slack in ns or none
# Inputs take their paths from the port and outputs their paths to it.
proc write_port_slacks {file ports} {
  set stream [open $file w]
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set filter [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side min_max} {setup max hold min} {
      set slack none
      foreach path_end [find_timing_paths $filter $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set value [sta::time_sta_ui [$path_end slack]]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack ne "none"} {
        set slack [format %.4f $slack]
      }
      puts $stream "$name\t$direction\t$side\t$slack"
    }
  }
  close $stream
}
