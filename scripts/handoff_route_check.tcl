# Chip-level routing trial of the hand-off abstract

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef $::env(ROUTE_LEF)
set netlist $::env(ROUTE_NETLIST)
set work $::env(ROUTE_WORK)
set margin $::env(ROUTE_MARGIN)
set ports $::env(ROUTE_PORTS)

proc progress {message} {
  puts "handoff route: $message"
  flush stdout
}

proc track_positions {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    dict set positions $position 1
  }
  return $positions
}

# read the kit and the abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $lef
read_verilog $netlist
link_design stap_wrapper
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_stap]
set master [$inst getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
progress "read $lef, stap is $width x $height um"

# make the die and place the block
# The rows only serve initialize_floorplan and are removed again.
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
progress "die $die_width x $die_height um, stap at ($margin, $margin) um, FIRM"

# make the platform's tracks
source $platform_dir/make_tracks.tcl

# find the edge and shape of each block pin, and whether it is on a track
set block_box [$inst getBBox]
set edge_pins {west {} east {} north {} south {}}
set pin_table [open $work/pins.txt w]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set mterm [$iterm getMTerm]
  set mpins [$mterm getMPins]
  if {[llength $mpins] != 1} {
    error "pin [$mterm getName] has [llength $mpins] ports"
  }
  set boxes [[lindex $mpins 0] getGeometry]
  if {[llength $boxes] != 1} {
    error "pin [$mterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {([$box xMin] + [$block_box xMin]) / double($dbu)}]
  set y0 [expr {([$box yMin] + [$block_box yMin]) / double($dbu)}]
  set x1 [expr {([$box xMax] + [$block_box xMin]) / double($dbu)}]
  set y1 [expr {([$box yMax] + [$block_box yMin]) / double($dbu)}]
  set distances [list \
    west [expr {$x0 - $margin}] east [expr {$margin + $width - $x1}] \
    south [expr {$y0 - $margin}] north [expr {$margin + $height - $y1}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  if {![info exists tracks($layer/$axis)]} {
    set tracks($layer/$axis) [track_positions $layer $axis]
  }
  set on_track [dict exists $tracks($layer/$axis) [expr {round($along * $dbu)}]]
  set port [[lindex [$net getBTerms] 0] getName]
  dict lappend edge_pins $edge [list $along $port $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  puts $pin_table [format "%s %s %s %.3f %.3f %.3f %.3f %.3f %d" $port $edge $layer \
    $x0 $y0 $x1 $y1 [dict get $distances $edge] $on_track]
}
close $pin_table

# place the ports on the die edges
# With ports=facing each port faces its pin, and the nets are straight. With
# ports=spread the ports of an edge are spread in pin order over the block's
# length, so nearly every net leaves its pin, turns and changes layer in the
# margin.
set counts {}
dict for {edge pins} $edge_pins {
  set pins [lsort -real -index 0 $pins]
  set count [llength $pins]
  dict set counts $edge $count
  set length [expr {$edge in {west east} ? $height : $width}]
  set index 0
  foreach pin $pins {
    lassign $pin along port layer pin_width pin_height
    if {$ports eq "spread"} {
      set along [expr {$margin + ($index + 0.5) * $length / $count}]
    }
    switch $edge {
      west {set location [list 0.0 $along]}
      east {set location [list $die_width $along]}
      south {set location [list $along 0.0]}
      north {set location [list $along $die_height]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size [list $pin_width $pin_height] \
      -force_to_die_boundary -placed_status
    incr index
  }
}
progress "placed the ports $ports on the die edges: [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]"

# feed the straps from a TopMetal2 grid
# The wrapper's grid has TopMetal2 stripes alone, and the block's own grid
# connects them to its TopMetal1 supply pins.
add_global_connection -net VDD -inst_pattern u_stap -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_stap -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name wrapper -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid wrapper -layer TopMetal2 -width 10.0 -spacing 35.0 -pitch 90.0 -offset 20.0 \
  -extend_to_boundary
define_pdn_grid -macro -name stap -voltage_domains CORE -instances u_stap -grid_over_boundary
add_pdn_connect -grid stap -layers {TopMetal1 TopMetal2}
pdngen
progress "built the TopMetal2 grid"

# route the signals
# Global routing goes on past overflow, so that a pin that can't be reached
# ends as an open net or a marker of the detailed router, which names it.
set_routing_layers -signal Metal2-Metal5
global_route -guide_file $work/route.guide -congestion_report_file $work/congestion.rpt -allow_congestion -verbose
progress "global route done"
# The router stops at a pin without an access point. Catch that, so that the
# nets and straps are still checked.
if {[catch {detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  progress "detailed route stopped: $message"
} else {
  progress "detailed route done, [detailed_route_num_drvs] markers"
}

# list the wire shapes of a net
# Each item is a list of {layer x0 y0 x1 y1} rectangles that are joined, one
# for a wire and one on each metal layer of a via.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set rects {}
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend rects [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
        lappend shapes $rects
      } else {
        lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $shapes
}

proc touches {a b} {
  foreach rect_a $a {
    lassign $rect_a layer_a ax0 ay0 ax1 ay1
    foreach rect_b $b {
      lassign $rect_b layer_b bx0 by0 bx1 by1
      if {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# find whether the shapes join the first and the last terminal
proc joined {terminals shapes} {
  set items [concat $terminals $shapes]
  set count [llength $items]
  set reached [dict create 0 1]
  set queue {0}
  while {[llength $queue] > 0} {
    set index [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set other 0} {$other < $count} {incr other} {
      if {[dict exists $reached $other]} continue
      if {[touches [lindex $items $index] [lindex $items $other]]} {
        dict set reached $other 1
        lappend queue $other
      }
    }
  }
  dict exists $reached [expr {[llength $terminals] - 1}]
}

# check every signal net from the port to the block pin
set net_table [open $work/nets.txt w]
set routed 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set terminals {}
  foreach port [$net getBTerms] {
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terminals [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set origin [[$iterm getInst] getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend terminals [list [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + [$origin xMin]}] [expr {[$box yMin] + [$origin yMin]}] \
          [expr {[$box xMax] + [$origin xMin]}] [expr {[$box yMax] + [$origin yMin]}]]]
      }
    }
  }
  set shapes [wire_shapes $net]
  if {[llength $terminals] == 2 && [llength $shapes] > 0 && [joined $terminals $shapes]} {
    set state routed
    incr routed
  } else {
    set state open
    lappend open_nets [$net getName]
  }
  puts $net_table [format "%s %s %d" [$net getName] $state [llength $shapes]]
}
close $net_table
progress "$routed nets joined from port to pin, [llength $open_nets] open"

# count the TopVia2 vias on each TopMetal1 supply shape of the block
# A shape that lies inside another shape of its net (the short pieces at the
# strap ends) is counted with it. The table gives block coordinates, as the
# LEF does.
set strap_table [open $work/straps.txt w]
set origin [$inst getBBox]
foreach supply {VDD VSS} {
  set rects {}
  foreach mpin [[$master findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend rects [list [expr {[$box xMin] + [$origin xMin]}] [expr {[$box yMin] + [$origin yMin]}] \
        [expr {[$box xMax] + [$origin xMin]}] [expr {[$box yMax] + [$origin yMin]}]]
    }
  }
  set straps {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set inside 0
    foreach other $rects {
      if {$other eq $rect} continue
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 <= $x0 && $oy0 <= $y0 && $x1 <= $ox1 && $y1 <= $oy1} {
        set inside 1
        break
      }
    }
    if {!$inside && $rect ni $straps} {
      lappend straps $rect
    }
  }
  set vias {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
      lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set count 0
    foreach via $vias {
      lassign $via vx0 vy0 vx1 vy1
      if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
        incr count
      }
    }
    puts $strap_table [format "%s %.3f %.3f %.3f %.3f %d" $supply \
      [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
      [expr {$x1 / double($dbu) - $margin}] [expr {$y1 / double($dbu) - $margin}] $count]
  }
  progress "$supply: [llength $straps] TopMetal1 shapes, [llength $vias] TopVia2 vias"
}
close $strap_table

# keep the routed wrapper for viewing
write_db $work/wrapper.odb
progress "wrote $work/wrapper.odb"
