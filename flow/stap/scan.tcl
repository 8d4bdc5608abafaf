# Suppressor top scan chains

# stitch the top's chains by clock
# The tiles' chains 0 to 7 are wired to the top's ports in the RTL and are
# only checked here. The top's own flops are stitched by clock, so that no
# chain mixes the two domains: scan_chain_clocks pairs each of the remaining
# chain numbers with its clock.
proc stitch_top_chains {} {
  global scan_chains scan_chain_clocks scan_enable scan_in_port scan_out_port scan_first_stages report_dir
  set block [ord::get_db_block]
  set enable [port_net $block $scan_enable]
  set die [$block getDieArea]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set report [open $report_dir/scan_chains.txt w]

  # check the chains through the tiles
  # Each must enter a tile at scan_in[j] and leave the same tile at
  # scan_out[j], as the RTL wires it.
  set own_chains [dict keys $scan_chain_clocks]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain in $own_chains} continue
    set into [block_on_port $block "$scan_in_port\[$chain\]"]
    set out_of [block_on_port $block "$scan_out_port\[$chain\]"]
    set tile ""
    set pin ""
    set bit ""
    regexp {^(.*)/(\w+)\[(\d+)\]$} $into -> tile pin bit
    if {$pin ne $scan_in_port || $out_of ne "$tile/$scan_out_port\[$bit\]"} {
      error "chain $chain does not run through one tile: $scan_in_port\[$chain\] reaches '$into',\
        $scan_out_port\[$chain\] comes from '$out_of'"
    }
    puts $report "chain $chain: through $tile from $scan_in_port\[$bit\] to $scan_out_port\[$bit\]"
    puts "\[flow\] scan chain $chain runs through $tile"
  }

  # group the top's chains by clock
  set chains_of [dict create]
  foreach {chain clock} $scan_chain_clocks {
    dict lappend chains_of $clock $chain
  }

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

    # split the flops by x, one chain a part
    set part 0
    foreach chain $chains {
      foreach name [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] {
        if {[block_on_port $block $name] ne ""} {
          error "$name of the top's own chain $chain reaches [block_on_port $block $name]"
        }
      }
      set group [lrange $flops [expr {$part * $count / [llength $chains]}] \
        [expr {($part + 1) * $count / [llength $chains] - 1}]]
      incr part
      set order [band_order $group [$die yMax] $centre $band_height]
      set order [move_first_stages $order $scan_first_stages]
      stitch_chain $block $chain $order $enable $report " ($clock)"
    }
  }
  close $report
  puts "\[flow\] removed [remove_idle_ties $block] idle tie cells"
}
