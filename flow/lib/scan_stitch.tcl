# Scan chain stitching

# find or make a port's net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# order flops in bands from north to south
# Each band is run through in turn, away from the die's centre line in even
# bands and back in odd ones, so the chain starts near the north pins.
proc band_order {flops die_top centre band_height} {
  set bands [dict create]
  set sum 0
  foreach flop $flops {
    lassign $flop x y inst
    dict lappend bands [expr {($die_top - $y) / $band_height}] $flop
    incr sum $x
  }
  set outward [expr {$sum / max(1, [llength $flops]) < $centre ? "-decreasing" : "-increasing"}]
  set inward [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$band % 2 == 0 ? $outward : $inward}]
    foreach flop [lsort -integer -index 0 $direction [dict get $bands $band]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

# keep a synchronizer's first stage off the end of a chain
proc move_first_stages {order patterns} {
  for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
    set name [[lindex $order end] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

# find the hardened block pin behind a port
# From an input port the search follows the loads, and from an output port
# the driver. Timing-driven global placement keeps the buffers that it puts
# on port nets, so it passes through buffers.
proc block_on_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return ""
}

# remove tie cells that drive nothing
proc remove_idle_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
      break
    }
  }
  return $removed
}

# join flops in order from a chain's scan input to its scan output
proc stitch_chain {block chain order enable report label} {
  global scan_in_port scan_out_port
  set previous [port_net $block "$scan_in_port\[$chain\]"]
  puts $report "chain $chain$label: [llength $order] flops from $scan_in_port\[$chain\] to $scan_out_port\[$chain\]"
  set serial 0
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set shift [$inst findITerm SCE]
    $shift disconnect
    $shift connect $enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[incr serial]"]
      $output connect $previous
    }
    puts $report "  [$inst getName]"
  }
  # move the output port onto the chain
  # The port's old net keeps its other loads, such as the constant outputs
  # that synthesis merged with it, so it is renamed. Left with the port's name,
  # the netlist would short it to the chain.
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set released [$port getNet]
  $port disconnect
  $port connect $previous
  if {$released ne "NULL"} {
    if {[llength [$released getITerms]] + [llength [$released getBTerms]] == 0} {
      odb::dbNet_destroy $released
    } else {
      $released rename "${scan_out_port}_${chain}_released"
    }
  }
  puts "\[flow\] scan chain $chain$label has [llength $order] flops"
}

proc stitch_scan_chains {} {
  global scan_chains scan_enable scan_in_port scan_out_port scan_first_stages report_dir
  set block [ord::get_db_block]
  set enable [port_net $block $scan_enable]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # collect the scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
  }

  # refuse chains that run through a hardened block
  # Stitching them here would cut the block's chain off its ports and join
  # the ports to this block's flops instead.
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach name [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] {
      set through [block_on_port $block $name]
      if {$through ne ""} {
        error "$name reaches $through, so chain $chain needs the block's own scan_stitch"
      }
    }
  }

  # stitch each chain from its scan input to its scan output
  set report [open $report_dir/scan_chains.txt w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set group [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set order [band_order $group [$die yMax] $centre $band_height]
    set order [move_first_stages $order $scan_first_stages]
    stitch_chain $block $chain $order $enable $report ""
  }
  close $report
  puts "\[flow\] removed [remove_idle_ties $block] idle tie cells"
}
