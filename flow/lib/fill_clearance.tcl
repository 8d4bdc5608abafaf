# Clearance between metal fill and the nets that timing needs most
#
# The fill lies 0.42 um from Metal2 and Metal3 wires and 1.0 um from the
# others. Grounded, it added 8.7% to the tile's net capacitance, and took the
# tile's setup slack at slow from 0.234 to 0.063 ns, with up to 0.277 ns lost
# on one endpoint (run r13). These procedures remove the fill beside the wires
# of the paths with little setup slack, on the wire's layer and the layers
# next to it, and leave the rest of the fill, and so the density, as it is.

# rectangles of a net's routed wires, each {layer x1 y1 x2 y2}, vias left out
proc net_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# nets of every path whose setup slack is under limit_ns
# The launching clock's nets are part of each path; the capturing clock's
# are not.
proc setup_critical_nets {limit_ns} {
  set nets {}
  set ends [find_timing_paths -path_delay max -slack_max $limit_ns -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net eq "NULL"} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} continue
      dict set nets [$db_net getName] $db_net
    }
  }
  return [list [llength $ends] [dict values $nets]]
}

# remove the fill within same_um of the nets' wires on their own layer and
# within next_um on the routing layers above and below
# Returns the number of fill shapes removed on each layer.
proc clear_fill_near {nets same_um next_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set bin [expr {10 * $unit}]
  # index the fill by layer and 10 um bin
  set index [dict create]
  foreach fill [$block getFills] {
    set box [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend index $layer,$bx,$by $fill
      }
    }
  }
  set same [expr {round($same_um * $unit)}]
  set next [expr {round($next_um * $unit)}]
  set doomed [dict create]
  foreach net $nets {
    foreach box [net_wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      set targets [list $layer $same]
      foreach level {-1 1} {
        set other [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + $level}]]
        if {$other ne "NULL"} {
          lappend targets $other $next
        }
      }
      foreach {target margin} $targets {
        set name [$target getName]
        set ax1 [expr {$x1 - $margin}]
        set ay1 [expr {$y1 - $margin}]
        set ax2 [expr {$x2 + $margin}]
        set ay2 [expr {$y2 + $margin}]
        for {set bx [expr {$ax1 / $bin}]} {$bx <= $ax2 / $bin} {incr bx} {
          for {set by [expr {$ay1 / $bin}]} {$by <= $ay2 / $bin} {incr by} {
            if {![dict exists $index $name,$bx,$by]} continue
            foreach fill [dict get $index $name,$bx,$by] {
              set fill_box [$fill getRect]
              # overlap of the open boxes: fill at exactly the margin stays
              if {[$fill_box xMin] < $ax2 && [$fill_box xMax] > $ax1 && [$fill_box yMin] < $ay2 && [$fill_box yMax] > $ay1} {
                dict set doomed $fill $name
              }
            }
          }
        }
      }
    }
  }
  set removed [dict create]
  dict for {fill name} $doomed {
    dict incr removed $name
    odb::dbFill_destroy $fill
  }
  return $removed
}

# extract with a grounded copy of the fill and read the corners' SPEF files
# The database is written out and extracted in a session of its own
# (flow/lib/fill_extract.tcl), which leaves this one's wires as they are.
# Each corner's copy is scaled as sign-off scales its own.
proc extract_with_grounded_fill {name} {
  global build_dir rc_scale
  write_db $build_dir/$name.odb
  set log [open $build_dir/$name.log w]
  set status [catch {exec env FILL_DB=$build_dir/$name.odb FILL_SPEF=$build_dir/$name.spef \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/lib/fill_extract.tcl >@ $log 2>@ $log} message]
  close $log
  if {$status || ![file exists $build_dir/$name.spef]} {
    error "extraction with the fill grounded failed, see $build_dir/$name.log: $message"
  }
  set stream [open $build_dir/$name.spef]
  set text [read $stream]
  close $stream
  dict for {corner scale} $rc_scale {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "$build_dir/$name.spef has no '*C_UNIT 1 PF' line"
    }
    set stream [open $build_dir/$name.$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
  unset text scaled
  read_corner_spefs $name
  file delete $build_dir/$name.odb $build_dir/$name.spef
  foreach corner [dict keys $rc_scale] {
    file delete $build_dir/$name.$corner.spef
  }
}

# time the block with its fill grounded, and clear the fill beside the paths
# that miss margin_ns of setup slack there
# Each entry of levels is a pair of clearances in um, on the wire's own layer
# and on the layers next to it. A net on such a path gets the first level;
# a net that is still on one after its clearance gets the next. The rounds
# end when no net gets a new level, or after the given number of rounds and
# one more to measure. On the top's first try, one level of 1.5 and 0.5 um
# left four paths at 0.007 ns with every net of theirs cleared (run r13).
# Returns the worst setup and hold slack of the last round.
proc clear_fill_for_timing {margin_ns levels rounds} {
  set level_of [dict create]
  for {set round 1} {1} {incr round} {
    extract_with_grounded_fill fill_round
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    lassign [setup_critical_nets $margin_ns] ends nets
    set by_level [dict create]
    set widened 0
    foreach net $nets {
      set name [$net getName]
      set level [expr {[dict exists $level_of $name] ? [dict get $level_of $name] + 1 : 0}]
      if {$level >= [llength $levels]} continue
      dict set level_of $name $level
      dict lappend by_level $level $net
      incr widened
    }
    puts [format "\[flow\] fill round %d: with the fill grounded setup %.3f ns, hold %.3f ns, %d endpoints under %.2f ns, %d nets to clear further" \
      $round $setup $hold $ends $margin_ns $widened]
    if {!$widened || $round > $rounds} {
      return [list $setup $hold]
    }
    dict for {level group} $by_level {
      lassign [lindex $levels $level] same_um next_um
      set removed [clear_fill_near $group $same_um $next_um]
      puts "\[flow\] fill round $round: [llength $group] nets at $same_um and $next_um um, removed [tcl::mathop::+ 0 {*}[dict values $removed]] fill shapes ($removed)"
    }
  }
}
