# Arrivals at the inputs and their loads

# return the underated arrival of a rise and a fall, late and early, at a pin
# With a zero input delay and an ideal clock, the arrival behind an input is
# its driver's delay and the wire's. A pin held by case analysis or never
# launched has none.
proc pin_arrivals {pin} {
  set values {}
  foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $key]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return {}
    }
    lappend values [format %.4f $value]
  }
  return $values
}

# return the arrivals behind the loads of each input's net, a list a load
# A buffer or inverter is read at its output, because the driver's slew moves
# its delay too: a delay cell on axi_clk ran 23 ps faster behind the driver
# than behind the ideal ramp that the view is written with. An inverter's
# output edges are swapped back to the input's. Other loads are read at their
# pin, and a load without an output (an antenna diode) is left out.
proc load_arrivals {ports} {
  set found [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      set point $pin
      set values {}
      if {![llength $outputs]} {
        continue
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set point $outputs
        set values [pin_arrivals $point]
        if {[llength $values] && [get_property $cell is_inverter]} {
          lassign $values rise_max fall_max rise_min fall_min
          set values [list $fall_max $rise_max $fall_min $rise_min]
        }
      } else {
        set values [pin_arrivals $pin]
      }
      if {[llength $values]} {
        dict lappend found $name [list [get_full_name $point] {*}$values]
      }
    }
  }
  return $found
}

# write the arrivals at each input's loads without and with a driver
# The chip sees each pin as its Liberty capacitance alone, without the
# resistance of the net behind it, so a driver reads slower there than here.
proc write_load_arrivals {file ports wire driven} {
  set stream [open $file w]
  puts $stream "# port\tload\tedge\tside\twire_ns\tdriven_ns"
  set count 0
  dict for {name loads} $driven {
    if {![dict exists $wire $name]} {
      error "$name has arrivals only with its driver"
    }
    foreach load $loads {
      set bare [lsearch -inline -index 0 [dict get $wire $name] [lindex $load 0]]
      if {$bare eq ""} {
        error "[lindex $load 0] has arrivals only with its driver"
      }
      foreach {edge side} {rise max fall max rise min fall min} with [lrange $bare 1 end] value [lrange $load 1 end] {
        puts $stream "$name\t[lindex $load 0]\t$edge\t$side\t$with\t$value"
      }
    }
    incr count
  }
  close $stream
  puts "handoff arrivals: loads of $count inputs in $file"
}

# write the delay from each input port to the pin of an instance behind it
# The port's own arrival is its clock edge, which the delay leaves out.
proc write_pin_arrivals {file instance ports} {
  set stream [open $file w]
  puts $stream "# port\tedge\tside\tdelay_ns"
  set count 0
  foreach port $ports {
    set name [get_full_name $port]
    set values [pin_arrivals [get_pins $instance/$name]]
    set edges [pin_arrivals [sta::find_pin $name]]
    if {![llength $values] || ![llength $edges]} {
      continue
    }
    foreach {edge side} {rise max fall max rise min fall min} value $values start $edges {
      puts $stream [format "%s\t%s\t%s\t%.4f" $name $edge $side [expr {$value - $start}]]
    }
    incr count
  }
  close $stream
  puts "handoff arrivals: $count pins of $instance in $file"
}
