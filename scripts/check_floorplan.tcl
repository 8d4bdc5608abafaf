# Floorplan and scan check

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set build_dir build/$block_name
set floorplan_db $build_dir/2_floorplan.odb
set place_db $build_dir/4_place.odb
if {[info exists ::env(FLOORPLAN_DB)] && $::env(FLOORPLAN_DB) ne ""} {
  set floorplan_db $::env(FLOORPLAN_DB)
}
if {[info exists ::env(PLACE_DB)] && $::env(PLACE_DB) ne ""} {
  set place_db $::env(PLACE_DB)
}

set passed 0
set failed 0
proc result {ok name text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $text"
  } else {
    incr failed
    puts "FAIL  $name: $text"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc micron {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# read both databases
foreach path [list $floorplan_db $place_db] {
  if {![file isfile $path]} {
    result 0 read "$path is missing"
  }
}
if {$failed > 0} {
  finish
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
read_db $place_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "checking $place_db, with the floorplan of $floorplan_db"

# check the utilization at the floorplan
# Macros and hardened blocks count as cells.
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCoreAutoPlaceable] || [$master isBlock]} {
    set cell_area [expr {$cell_area + [micron $floorplan_block [$master getWidth]] * [micron $floorplan_block [$master getHeight]]}]
  }
}
set core [$floorplan_block getCoreArea]
set core_area [expr {[micron $floorplan_block [$core dx]] * [micron $floorplan_block [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core at the floorplan, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# check the outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - $die_aspect) <= 0.01 * $die_aspect}] outline \
  [format "die %.2f x %.2f um, aspect %.3f, target %.3f" [micron $block [$die dx]] [micron $block [$die dy]] $aspect $die_aspect]

# check the pin edges and layers
proc pin_edge {box die} {
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set wrong_edge {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {edge pattern} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_edge "$name (no pin)"
    continue
  }
  incr signal_pins
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set edge [pin_edge $box $die]
      if {$edge ne $expected} {
        lappend wrong_edge "$name on $edge, not $expected"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend wrong_layer "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {[llength $wrong_edge] == 0}] pin_edges \
  "[expr {$signal_pins - [llength $wrong_edge]}] of $signal_pins signal pins on their edges [lrange $wrong_edge 0 4]"
result [expr {[llength $wrong_layer] == 0}] pin_layers \
  "[llength $wrong_layer] signal pins above $max_routing_layer [lrange $wrong_layer 0 4]"

# check the supply pins
set supply_pins 0
set wrong_supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend wrong_supply "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {$supply_pins > 0 && [llength $wrong_supply] == 0}] supply_pins \
  "$supply_pins supply pin shapes, [llength $wrong_supply] off $supply_pin_layer [lrange $wrong_supply 0 4]"

# check the routing layers
set routing_max [$block getMaxRoutingLayer]
set routing_name [expr {$routing_max > 0 ? [[$tech findRoutingLayer $routing_max] getName] : "unset"}]
result [expr {$routing_max == $max_level}] routing_layers \
  "signal routing up to $routing_name, target $max_routing_layer"

# check the macros
set macros 0
set wrong_macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[info exists macro_orientation]} {
    set expected ""
    foreach {pattern orient} $macro_orientation {
      if {[string match $pattern $master_name]} {
        set expected $orient
        break
      }
    }
    if {$expected eq ""} {
      lappend wrong_macro "$name ($master_name) has no orientation in macro_orientation"
    } elseif {[$inst getOrient] ne $expected} {
      lappend wrong_macro "$name is [$inst getOrient], not $expected"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong_macro "$name is [$inst getPlacementStatus]"
  }
  if {[info exists macro_halo]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [micron $block [$halo xMin]] < $macro_halo - 1e-3} {
      lappend wrong_macro "$name has no halo of $macro_halo um"
    }
  }
}
if {$macros == 0} {
  result 1 macros "no macros in $block_name"
} else {
  result [expr {[llength $wrong_macro] == 0}] macros "$macros macros, [llength $wrong_macro] wrong [lrange $wrong_macro 0 4]"
}

# check that no cell sits in a macro's keep-out
set intruders {}
if {$macros > 0} {
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend zones [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] [$inst getName]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1 macro
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[$inst getName] at $macro"
      }
    }
  }
  result [expr {[llength $intruders] == 0}] keep_outs "[llength $intruders] cells inside a macro's halo [lrange $intruders 0 4]"
}

# check the channels between the tiles
# Either setting alone fails the check rather than skipping it, so that a
# half-written setting cannot pass.
if {[info exists tile_master] || [info exists max_tile_channel]} {
  if {![info exists tile_master] || ![info exists max_tile_channel]} {
    result 0 tile_channels "tile_master and max_tile_channel must be set together"
  } else {
    # find the tiles, west to east
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
      }
    }
    if {[llength $tiles] < 2} {
      result 0 tile_channels "[llength $tiles] instances of $tile_master, at least two needed"
    } else {
      set tiles [lsort -integer -index 0 $tiles]

      # measure each channel along the row
      set row_y [[[lindex $tiles 0 1] getBBox] yMin]
      set wrong_channel {}
      set widths {}
      foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        set left_box [[lindex $left 1] getBBox]
        set right_box [[lindex $right 1] getBBox]
        set left_name [[lindex $left 1] getName]
        set right_name [[lindex $right 1] getName]
        if {[$right_box yMin] != $row_y} {
          lappend wrong_channel [format "%s at y = %.2f um, off the row at %.2f um" \
            $right_name [micron $block [$right_box yMin]] [micron $block $row_y]]
        }
        set width [micron $block [expr {[$right_box xMin] - [$left_box xMax]}]]
        lappend widths $width
        puts [format "      channel %s to %s: %.2f um" $left_name $right_name $width]
        if {$width < 0 || $width > $max_tile_channel + 1e-3} {
          lappend wrong_channel [format "%s to %s is %.2f um" $left_name $right_name $width]
        }
      }
      result [expr {[llength $wrong_channel] == 0}] tile_channels \
        [format "%d tiles, channels %.2f to %.2f um, limit %.2f um %s" [llength $tiles] \
          [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $max_tile_channel \
          [lrange $wrong_channel 0 4]]
    }
  }
}

# trace the scan chains
# A chain runs from its scan input through the scan data pins, across any
# buffers that repair put on the way, to its scan output. A hardened block's
# chain, which its own check traces, is passed from its scan input to the
# scan output of the same bit. Each scan data pin, scan output and block scan
# input is traced back to its source once, which keeps the check linear.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      continue
    }
    if {[$master isBlock]} {
      return [list block "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {[$master findMTerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      return [list flop [$inst getName]]
    }
    return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
  }
  return [list none ""]
}

set scan_flops 0
set successors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
    dict lappend successors [source_of [[$inst findITerm SCD] getNet]] [list flop $inst]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^(.*)\[(\d+)\]$} [[$iterm getMTerm] getName] -> bus bit] && $bus eq $scan_in_port} {
        dict lappend successors [source_of [$iterm getNet]] [list block "[$inst getName]/$scan_out_port\[$bit\]"]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match "$scan_out_port\\\[*" [$bterm getName]]} {
    dict lappend successors [source_of [$bterm getNet]] [list port [$bterm getName]]
  }
}

set chained 0
set chain_errors {}
set chain_ports 0
for {set chain 0} {[$block findBTerm "$scan_in_port\[$chain\]"] ne "NULL"} {incr chain} {
  incr chain_ports
  set source [list port "$scan_in_port\[$chain\]"]
  set length 0
  set end ""
  set last ""
  set through {}
  while {$length <= $scan_flops} {
    set next {}
    if {[dict exists $successors $source]} {
      set next [dict get $successors $source]
    }
    set flops [lsearch -all -inline -index 0 $next flop]
    set blocks [lsearch -all -inline -index 0 $next block]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] + [llength $blocks] > 1} {
      set end "a branch after $length flops"
      break
    }
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      incr length
      set source [list flop [$last getName]]
      continue
    }
    if {[llength $blocks] == 1} {
      set source [list block [lindex $blocks 0 1]]
      lappend through [file dirname [lindex $blocks 0 1]]
      continue
    }
    set end [expr {[llength $ports] == 1 ? [lindex $ports 0 1] : "nothing"}]
    break
  }
  incr chained $length
  set expected "$scan_out_port\[$chain\]"
  if {$end ne $expected} {
    lappend chain_errors "chain $chain ends at $end after $length flops"
  } elseif {$last ne ""} {
    foreach pattern $scan_first_stages {
      if {[string match $pattern [$last getName]]} {
        lappend chain_errors "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
  }
  puts "      chain $chain: $scan_in_port\[$chain\] to $end through $length flops[join [lmap name $through {string cat " and " $name}] {}]"
}
result [expr {$chain_ports == $scan_chains}] chain_count "$chain_ports chains, target $scan_chains"
result [expr {[llength $chain_errors] == 0}] chain_ends \
  "[expr {$chain_ports - [llength $chain_errors]}] of $chain_ports chains run from $scan_in_port\[k\] to $scan_out_port\[k\] [lrange $chain_errors 0 3]"
result [expr {$chained == $scan_flops && $scan_flops > 0}] chain_cover "$chained of $scan_flops scan flops are on a chain"

finish
