# Electrical repair on a routed database
#
# Sign-off holds every pin to Liberty's slew and capacitance limits and every
# register clock pin to 150 ps of slew at the typical corner. The procedures
# here find and mend what the first ECO round leaves: tie cells that drive
# far-flung pins, register clock pins on long trunk wires, and loads that
# timing repair added after the round's repair_design.

# the instance's place, master and the name of each pin's net
proc electrical_cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] $nets]
}

proc electrical_snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [electrical_cell_state $inst]
  }
  return $state
}

# nets to route again after an edit
# Every net of a new, moved or resized cell; of a cell that only changed
# nets, the nets that it left and joined. A hard macro never moves, so only
# the nets that its pins changed count there too.
proc electrical_dirty_nets {before} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [electrical_cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      set changed [lindex $now 1]
    } else {
      set changed {}
      foreach old [lindex [dict get $before $name] 1] new [lindex $now 1] {
        if {$old ne $new} {
          lappend changed $old $new
        }
      }
    }
    foreach net_name $changed {
      if {$net_name eq ""} continue
      set net [$block findNet $net_name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $net_name $net
    }
  }
  return $nets
}

# centre of a pin, in database units
proc electrical_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tie nets whose loads lie further than span_um from their tie cell
proc far_tie_nets {span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [electrical_pin_centre $iterm] x y
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} continue
        lassign [electrical_pin_centre $load] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $span} {
          lappend found [$iterm getNet]
          break
        }
      }
    }
  }
  return $found
}

# give each group of a tie net's loads within radius_um a tie cell of its own
# The group nearest the old tie keeps it; the others get a new tie of the
# same kind at their centre, which legalization moves to a free site.
proc split_far_ties {span_um radius_um} {
  set block [ord::get_db_block]
  set radius [expr {round($radius_um * [$block getDbUnitsPerMicron])}]
  set serial 0
  foreach net [far_tie_nets $span_um] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads [list {*}[electrical_pin_centre $iterm] $iterm]
      }
    }
    lassign [electrical_pin_centre $driver] dx dy
    # group the loads about seeds, the driver's place first
    set groups [list [list $dx $dy {}]]
    foreach load [lsort -integer -index 0 $loads] {
      lassign $load x y iterm
      set home -1
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $radius} {
          set home $index
          break
        }
      }
      if {$home < 0} {
        lappend groups [list $x $y [list $iterm]]
      } else {
        set group [lindex $groups $home]
        lset groups $home 2 [list {*}[lindex $group 2] $iterm]
      }
    }
    set master [[$driver getInst] getMaster]
    set port [[$driver getMTerm] getName]
    foreach group [lrange $groups 1 end] {
      set members [lindex $group 2]
      incr serial
      set tie [odb::dbInst_create $block $master "tie_split_$serial"]
      set tie_net [odb::dbNet_create $block "tie_split_net_$serial"]
      [$tie findITerm $port] connect $tie_net
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [electrical_pin_centre $iterm] x y
        incr sx $x
        incr sy $y
        $iterm disconnect
        $iterm connect $tie_net
      }
      set count [llength $members]
      $tie setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $tie setPlacementStatus PLACED
    }
    puts "\[flow\] tie net [$net getName]: [llength $loads] loads in [llength $groups] groups"
  }
  return $serial
}

# worst rising or falling slew of a pin at one scene, in ns
proc pin_scene_slew {pin scene_name} {
  set scenes [list [sta::find_scene $scene_name]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
      if {![string is double -strict $slew]} {
        error "no slew read at [get_full_name $pin] in $scene_name: '$slew'"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# register clock pins over the slew limit at the given scene
# Macros' clock pins are left out: sign-off holds registers to the limit.
proc slow_clock_pins {scene limit_ns} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    set slew [pin_scene_slew $pin $scene]
    if {$slew > $limit_ns} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

# give each such clock pin a buffer of its own beside its register
proc buffer_clock_pins {pins cell} {
  set serial 0
  foreach entry $pins {
    lassign $entry name slew
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [get_nets -of_objects $pin]
    lassign [electrical_pin_centre $iterm] x y
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    incr serial
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name clock_pin_buf_$serial -net_name clock_pin_net_$serial
    puts [format "\[flow\] %s: clock slew %.3f ns, buffered by clock_pin_buf_%d" $name $slew $serial]
  }
  return $serial
}

# pins over Liberty's slew or capacitance limit at any loaded corner
# Each entry is {kind pin limit value}. The worst pins of each kind are read
# from the full report, since the timer's violator list and count compare a
# slack with 0 at a tolerance of 1e-15 in SI units, which is 1 fF: an inverter
# at 300.6 fF against 300 passed here and failed sign-off (run r15). At most
# max_count misses of a kind are returned, the worst first. A line of the
# report that is neither a heading, a pass nor a miss stops the stage.
proc electrical_violators {{max_count 1000}} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count $max_count -no_line_splits
  set text [sta::redirect_string_end]
  set found {}
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Pin\s|-+$)} $line]} continue
    if {$line eq "max slew"} {
      set kind slew
    } elseif {$line eq "max capacitance"} {
      set kind capacitance
    } elseif {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value slack verdict]} {
      if {$verdict eq "VIOLATED"} {
        dict set found $kind,$pin [list $kind $pin $limit $value]
      }
    } else {
      error "unread line in the electrical report: '$line'"
    }
  }
  return [dict values $found]
}

# outputs of the SRAM macros whose load exceeds limit_pf at the scene
# Entries are as electrical_violators gives them.
proc macro_output_loads {scene_name limit_pf} {
  set scene [sta::find_scene $scene_name]
  set found {}
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    set load [expr {[$net capacitance $scene max] * 1e12}]
    if {$load > $limit_pf} {
      lappend found [list capacitance [get_full_name $pin] $limit_pf $load]
    }
  }
  return $found
}

# the next stronger cell of the same function, or "" for none
proc stronger_cell {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}

# mend slew and capacitance misses pin by pin
# A driver that is a standard cell is sized up a step at a time. A macro's
# output, or the strongest cell of its kind, gets a buffer beside it, which
# then drives the wire: on the top a nand4_1, the only nand4, drove a load
# 260 um away at 2.52 ns of slew (run r08). A load over the slew limit has
# its net's driver mended so. Repeated until
# nothing misses or no step is left. A buffered net keeps its extracted wire
# in the timer until it is routed again, so each macro output is buffered
# once in a session, and judged after the reroute.
set ::electrical_buffered {}
proc repair_electrical_pins {buffer_cell macro_scene macro_limit_pf {rounds 4}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set serial [dict size $::electrical_buffered]
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [concat [electrical_violators] [macro_output_loads $macro_scene $macro_limit_pf]]
    if {[llength $misses] == 0} break
    set done $::electrical_buffered
    foreach entry $misses {
      lassign $entry kind name limit value
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        error "pin $name of the electrical report not found"
      }
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        puts "\[flow\] $name: $kind [format %.3f $value] against [format %.3f $limit], no single driver, left"
        continue
      }
      set driver_name [get_full_name $driver]
      if {[dict exists $done $driver_name]} continue
      dict set done $driver_name 1
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      set stronger [expr {[[$inst getMaster] isBlock] ? "" : [stronger_cell $master]}]
      if {$stronger ne ""} {
        replace_cell [get_cells -of_objects $driver] $stronger
        puts "\[flow\] $name: $kind [format %.3f $value] against [format %.3f $limit], $master sized to $stronger"
      } else {
        lassign [electrical_pin_centre [sta::sta_to_db_pin $driver]] x y
        incr serial
        dict set ::electrical_buffered $driver_name 1
        insert_buffer -buffer_cell $buffer_cell -net $net \
          -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
          -buffer_name load_buf_$serial -net_name load_net_$serial
        puts "\[flow\] $name: $kind [format %.3f $value] against [format %.3f $limit], buffered by load_buf_$serial"
      }
    }
  }
  set left [llength [concat [electrical_violators] [macro_output_loads $macro_scene $macro_limit_pf]]]
  puts "\[flow\] [dict size $::electrical_buffered] outputs buffered in all, $left misses left in the timer"
  return $left
}

# counts of what the repair mends, on the loaded corners
# Fanout is left to sign-off: sta::max_fanout_violation_count stops this
# OpenROAD with a segmentation fault in CheckFanouts::check.
proc electrical_misses {clock_scene clock_limit_ns tie_span_um macro_scene macro_limit_pf} {
  set violators [electrical_violators]
  return [dict create \
    slew [llength [lsearch -all -index 0 $violators slew]] \
    capacitance [llength [lsearch -all -index 0 $violators capacitance]] \
    macro_outputs [llength [macro_output_loads $macro_scene $macro_limit_pf]] \
    clock_pins [llength [slow_clock_pins $clock_scene $clock_limit_ns]] \
    far_ties [llength [far_tie_nets $tie_span_um]]]
}

# names of the clock ports
# Clock ports are left to the clock tree.
proc electrical_clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# distance in um between the centres of two pins
proc electrical_distance {a b} {
  lassign [electrical_pin_centre $a] ax ay
  lassign [electrical_pin_centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# input ports whose nearest load lies further than reach_um from the pin
# Each entry is {port net distance_um}.
proc far_inputs {reach_um} {
  set block [ord::get_db_block]
  set clock_ports [electrical_clock_ports]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    if {[llength [$net getITerms]] == 0} continue
    set nearest ""
    foreach iterm [$net getITerms] {
      set distance [electrical_distance $bterm $iterm]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach_um} {
      lappend found [list [$bterm getName] [$net getName] $nearest]
    }
  }
  return $found
}

# data inputs without a buffer of their own at the pin
# An input passes when its net has one load, the input of a buffer within
# reach_um of the pin. Inputs that nothing reads are left out. Each entry is
# {port net distance_um}, the distance to the nearest load.
proc unbuffered_inputs {reach_um} {
  set block [ord::get_db_block]
  set clock_ports [electrical_clock_ports]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set nearest ""
    foreach iterm $loads {
      set distance [electrical_distance $bterm $iterm]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$master getName]] && $nearest <= $reach_um} continue
    lappend found [list [$bterm getName] [$net getName] $nearest]
  }
  return $found
}

# outputs without a cell of their own at the pin
# An output passes when its net has one driver within reach_um of the pin and
# no other load. Each entry is {port net distance_um}, the distance to the
# driver.
proc undriven_outputs {reach_um} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1} {
      error "output $bterm has [llength $drivers] drivers"
    }
    set distance [electrical_distance $bterm [lindex $drivers 0]]
    if {$loads == 0 && [llength [$net getBTerms]] == 1 && $distance <= $reach_um} continue
    lappend found [list [$bterm getName] [$net getName] $distance]
  }
  return $found
}

# place of a port's pin, moved into the core, in um
proc electrical_pin_site {bterm} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [electrical_pin_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# give each listed input a buffer at its pin, which then drives the old loads
# buffer_ports leaves out a port whose loads are all buffers, and timing-driven
# global placement had put long-wire buffers on some port nets far inside the
# top. With no cell near the pin the wire behind it, and the views' timing,
# depend on the chip's driver. The buffer is placed in the core next to the
# pin and legalized with the other new cells.
proc buffer_inputs {entries cell} {
  set block [ord::get_db_block]
  foreach entry $entries {
    lassign $entry port net_name distance
    set net [get_nets $net_name]
    if {[llength $net] != 1} {
      error "net $net_name of port $port not found"
    }
    insert_buffer -buffer_cell $cell -net $net -location [electrical_pin_site [$block findBTerm $port]] \
      -buffer_name input_buf -net_name input_net
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    puts [format "\[flow\] input %s: nearest load %.0f um from the pin, buffered by %s" $port $distance [$buffer getName]]
  }
  return [llength $entries]
}

proc buffer_far_inputs {reach_um cell} {
  return [buffer_inputs [far_inputs $reach_um] $cell]
}

# give each listed output a cell of its own at the pin
# A tie cell's output gets a tie of its own there; a logic driver gets a
# buffer there that drives the port alone, and keeps its other loads. A tie
# left without a load is removed.
proc drive_outputs {entries cell} {
  global electrical_serial
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $cell]
  if {![info exists electrical_serial]} {
    set electrical_serial 0
  }
  foreach entry $entries {
    lassign $entry port net_name distance
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set driver_inst [$driver getInst]
    set tie [string match sg13g2_tie* [[$driver_inst getMaster] getName]]
    incr electrical_serial
    set new_net [odb::dbNet_create $block "output_net_$electrical_serial"]
    $bterm disconnect
    $bterm connect $new_net
    if {$tie} {
      set cell_inst [odb::dbInst_create $block [$driver_inst getMaster] "output_tie_$electrical_serial"]
      [$cell_inst findITerm [[$driver getMTerm] getName]] connect $new_net
    } else {
      set cell_inst [odb::dbInst_create $block $buffer_master "output_buf_$electrical_serial"]
      [$cell_inst findITerm A] connect $net
      [$cell_inst findITerm X] connect $new_net
      # a small buffer that now drives a long wire to the pin gets the new
      # buffer's size: after the AXI4-Lite pins moved, the old port buffers
      # drove about 900 um and 0.30 to 0.36 pF against 0.30 (run r13)
      set old_master [[$driver_inst getMaster] getName]
      if {$distance > 100 && $old_master in {sg13g2_buf_1 sg13g2_buf_2}} {
        $driver_inst swapMaster $buffer_master
        puts "\[flow\] output $port: [$driver_inst getName] sized from $old_master to $cell"
      }
    }
    lassign [electrical_pin_site $bterm] x y
    $cell_inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $cell_inst setPlacementStatus PLACED
    puts [format "\[flow\] output %s: driver %s %.0f um from the pin, now driven by %s" \
      $port [$driver_inst getName] $distance [$cell_inst getName]]
    if {$tie && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "\[flow\] tie [$driver_inst getName] has no load left and is removed"
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
    } elseif {$tie && [$net getWire] ne "NULL"} {
      # the old wire still reaches the pin
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $entries]
}

# move a group of north pins, in bit order, to the stretch of the north edge
# east of the last macro on that edge and its halo
# The floorplan puts the AXI4-Lite pins over the 150 um gap between two echo
# SRAMs, whose halos leave 70 um of rows under 140 um of pins, so that no
# cell can stand within 20 um of most of them (run r13). East of the last
# SRAM the rows reach the edge. Each moved port then gets its own cell at the
# new pin, which reroutes its net. Returns the moved port names.
proc move_north_pins {patterns halo_um pitch_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set west [$core xMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] < round($halo_um * $unit)} {
      set west [expr {max($west, [$box xMax] + round($halo_um * $unit))}]
    }
  }
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  set span [expr {([llength $ports] - 1) * $pitch_um}]
  set free [expr {double([$core xMax] - $west) / $unit}]
  if {$span > $free} {
    error "[llength $ports] pins need $span um, the north edge east of the macros has $free um"
  }
  # on the 0.48 um track grid, as the floorplan places them
  set x [expr {round((double($west + [$core xMax]) / 2 / $unit - $span / 2) / 0.48) * 0.48}]
  set y [expr {double([$die yMax]) / $unit - 0.48}]
  foreach port $ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x $y] -pin_size {0.32 0.96} -force_to_die_boundary
    set x [expr {$x + $pitch_um}]
  }
  puts [format "\[flow\] moved %d pins to the north edge from x %.2f to %.2f um" [llength $ports] \
    [expr {$x - $pitch_um - $span}] [expr {$x - $pitch_um}]]
  return $ports
}
