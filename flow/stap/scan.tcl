# Suppressor top scan chains

# The tiles' chains 0 to 7 are wired to the top's ports in the RTL. The top's
# own flops are stitched by clock, so that no chain mixes the two domains:
# scan_chain_clocks pairs each of the remaining chain numbers with its clock.
proc stitch_top_chains {} {
  global scan_chain_clocks scan_enable scan_in_port scan_out_port scan_first_stages report_dir
  set block [ord::get_db_block]
  set enable [port_net $block $scan_enable]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # group the chains by clock
  set chains_of [dict create]
  foreach {chain clock} $scan_chain_clocks {
    dict lappend chains_of $clock $chain
  }

  set report [open $report_dir/scan_chains.txt w]
  set serial 0
  dict for {clock chains} $chains_of {
    # collect the clock's scan flops
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    if {$count < [llength $chains]} {
      error "only $count scan flops on $clock for chains $chains"
    }

    # stitch each chain from its scan input to its scan output
    set part 0
    foreach chain $chains {
      set group [lrange $flops [expr {$part * $count / [llength $chains]}] \
        [expr {($part + 1) * $count / [llength $chains] - 1}]]
      incr part
      set order [band_order $group [$die yMax] $centre $band_height]
      set order [move_first_stages $order $scan_first_stages]
      set previous [port_net $block "$scan_in_port\[$chain\]"]
      puts $report "chain $chain ($clock): [llength $order] flops from $scan_in_port\[$chain\] to $scan_out_port\[$chain\]"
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
      set port [$block findBTerm "$scan_out_port\[$chain\]"]
      $port disconnect
      $port connect $previous
      puts "\[flow\] scan chain $chain ($clock) has [llength $order] flops"
    }
  }
  close $report
  puts "\[flow\] removed [remove_idle_ties $block] idle tie cells"
}
