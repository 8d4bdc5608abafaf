# Suppressor top clock tree

# early sink groups
# The SRAMs are clocked early by the amount that their input hold and read
# path need (R10 of the design review), and each tile early by its own
# tree's mean latency, so that its registers see clk with the top's.
set early_groups {
  sram {RM_IHPSG13_1P_512x64_c2_bm_bist A_CLK RM_IHPSG13_1P_256x48_c2_bm_bist A_CLK}
  tile {stap_tile clk}
}
set sram_early_ns 0.70
set early_tolerance_ns 0.03

proc early_pins {group} {
  global early_groups
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach {name pin} [dict get $early_groups $group] {
      if {$master eq $name} {
        lappend pins [$inst findITerm $pin]
      }
    }
  }
  return $pins
}

# take the macro clock pins off clk
proc set_aside_early_sinks {} {
  global early_groups
  foreach group [dict keys $early_groups] {
    set count 0
    foreach iterm [early_pins $group] {
      if {[[$iterm getNet] getName] ne "clk"} {
        error "[[$iterm getInst] getName] is not clocked by clk"
      }
      $iterm disconnect
      incr count
    }
    puts "\[flow\] $count $group clock pins set aside"
  }
}

# mean arrival of a group's pins at the slow corner
proc group_arrival {group} {
  global report_corner
  sta::worst_slack_cmd max
  set times {}
  foreach iterm [early_pins $group] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend times [dict get $arrivals clk $report_corner]
  }
  return [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc register_arrival {clock} {
  global report_corner
  return [mean_clock_arrival $clock $report_corner]
}

# put a delay cell between a net and its loads
proc delay_net {net master_name} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend loads $iterm
    }
  }
  set index [llength [$block getInsts]]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clk_delay_$index]
  set delayed [odb::dbNet_create $block clk_delay_net_$index]
  $delayed setSigType CLOCK
  $cell setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $cell setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  return $cell
}

# delay a net's loads until a measure reaches its target
# Each new delay cell starts as the longest and steps down through shorter
# ones while the arrival overshoots the target.
proc delay_until {label net measure target} {
  global early_tolerance_ns
  set arrival [{*}$measure]
  set added 0
  while {$arrival < $target - $early_tolerance_ns} {
    set cell [delay_net $net sg13g2_dlygate4sd3_1]
    set net [[$cell findITerm X] getNet]
    incr added
    if {$added > 40} {
      error "$label: no convergence towards [format %.3f $target] ns"
    }
    global_connect
    foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set arrival [{*}$measure]
      if {$arrival <= $target + $early_tolerance_ns} break
    }
  }
  puts [format "\[flow\] %s: %d delay cells, mean arrival %.3f ns, target %.3f ns" $label $added $arrival $target]
}

# drive each SRAM clock pin from a buffer of its own
# The tree builder ends the SRAM tree on two leaves of five SRAMs each, whose
# long wires gave slews up to 1.13 ns at A_CLK against the SRAMs' 0.60 ns
# limit (run r05). The buffer sits just outside the SRAM, at the pin.
proc buffer_sram_clock_pins {} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [early_pins sram] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set units [$block getDbUnitsPerMicron]
    set pin_box [$iterm getBBox]
    set sram_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
      set y [expr {[$sram_box yMin] / double($units) - 5.0}]
    } else {
      set y [expr {[$sram_box yMax] / double($units) + 5.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name clk_sram_pin_$count -net_name clk_sram_pin_net_$count
    incr count
  }
  puts "\[flow\] $count SRAM clock pins buffered"
}

# give the early sinks their trees and delays
proc drive_early_sinks {} {
  global early_groups cts_args sram_early_ns tile_latency_file early_tolerance_ns
  set block [ord::get_db_block]
  set clk_net [[$block findBTerm clk] getNet]
  set axi_net [[$block findBTerm axi_clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

  # read the tile's own latency from its slow view
  set stream [open $tile_latency_file]
  set tile_latency_ns [string trim [read $stream]]
  close $stream
  set early [dict create sram $sram_early_ns tile $tile_latency_ns]
  puts "\[flow\] early by: $early"

  # hang each group on a root buffer below the clk port
  set nets {}
  foreach group [dict keys $early_groups] {
    set net [odb::dbNet_create $block clk_$group]
    $net setSigType CLOCK
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_${group}_root]
    $root setLocation [$port_box xMin] [expr {[$port_box yMin] - 20000}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $clk_net
    [$root findITerm X] connect $net
    foreach iterm [early_pins $group] {
      $iterm connect $net
    }
    lappend nets clk_$group
  }
  global_connect
  clock_tree_synthesis {*}$cts_args -clk_nets $nets
  buffer_sram_clock_pins

  # put the group roots back on the clk port's net
  # The tree builder's wire repair can put a repeater between the port and the
  # roots. The register tree's delay cells then went in ahead of the roots too
  # and delayed them by as much as the registers.
  set clk_net [[$block findBTerm clk] getNet]
  foreach group [dict keys $early_groups] {
    set input [[$block findInst clk_${group}_root] findITerm A]
    if {[$input getNet] ne $clk_net} {
      $input disconnect
      $input connect $clk_net
      puts "\[flow\] clk_${group}_root moved back to the clk port"
    }
  }
  global_connect
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # hang the register tree on a root buffer of its own below the port
  # The port then drives only the three roots beside it. Left on the port, the
  # register tree's long first wire slowed every group by about 0.3 ns.
  set main_net [odb::dbNet_create $block clk_registers]
  $main_net setSigType CLOCK
  set splitter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_registers_root]
  $splitter setLocation [$port_box xMin] [expr {[$port_box yMin] - 40000}]
  $splitter setPlacementStatus PLACED
  foreach iterm [$clk_net getITerms] {
    if {[string match clk_*_root [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $main_net
  }
  [$splitter findITerm A] connect $clk_net
  [$splitter findITerm X] connect $main_net
  global_connect
  estimate_parasitics -placement

  # delay the register tree where a group or axi_clk arrives too late
  set clk_mean [register_arrival clk]
  set late [expr {[register_arrival axi_clk] - $clk_mean}]
  dict for {group amount} $early {
    set late [expr {max($late, [group_arrival $group] - ($clk_mean - $amount))}]
  }
  if {$late > $early_tolerance_ns} {
    delay_until registers $main_net {register_arrival clk} [expr {$clk_mean + $late}]
    set clk_mean [register_arrival clk]
  }

  # balance axi_clk against clk
  delay_until axi_clk $axi_net {register_arrival axi_clk} $clk_mean

  # delay each group to its target
  dict for {group amount} $early {
    delay_until $group [$block findNet clk_$group] [list group_arrival $group] [expr {$clk_mean - $amount}]
  }
}
