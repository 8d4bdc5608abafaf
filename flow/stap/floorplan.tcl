# Suppressor top floorplan

# outline
# The flow document derives the core from the tile's size, the SRAMs and the
# synthesized area. Both sides are multiples of 30.24 um. The margins are
# 3.36 um east and west and 3.78 um north and south, because
# initialize_floorplan starts the rows on a multiple of their height and
# would otherwise move the core 0.42 um off the macros.
set core_width 4052.16
set core_height 1844.64
set margin_x 3.36
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# find the macros by their masters
proc instances_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

set tiles [instances_of stap_tile 4]
set echo_srams [instances_of $echo_sram 8]
set banks [instances_of $bank_sram 2]

# place a macro by its lower left corner in core coordinates, with its halo
proc place_at {inst x y orient} {
  global margin_x margin_y macro_halo
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round(($margin_x + $x) * $dbu)}] [expr {round(($margin_y + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# tiles along the south edge
# Channels of 19.68 um keep every tile on the 0.48 um site grid, and the row
# is centred to within half a site.
set tile_side 705.6
set tile_channel 19.68
set tile_row [expr {4 * $tile_side + 3 * $tile_channel}]
set tile_x0 [expr {floor(($core_width - $tile_row) / 2 / 0.48) * 0.48}]
set index 0
foreach inst $tiles {
  place_at $inst [expr {$tile_x0 + $index * ($tile_side + $tile_channel)}] 0.0 R0
  incr index
}

# echo SRAMs in two rows of four along the north edge
# Both rows share one pitch, so the three 150.08 um gaps of the southern row
# lie under the joints of the northern row and continue its gaps to the
# middle of the die. The channel between the rows is 103.5 um and holds the
# northern row's read registers. Rows are on the 3.78 um row grid.
set sram_width 784.48
set sram_height 191.34
set sram_gap 150.08
set sram_row [expr {4 * $sram_width + 3 * $sram_gap}]
set sram_x0 [expr {ceil(($core_width - $sram_row) / 2 / 0.48) * 0.48}]
set north_y [expr {floor(($core_height - $sram_height) / 3.78) * 3.78}]
set south_y [expr {floor(($north_y - 100.0 - $sram_height) / 3.78) * 3.78}]
set index 0
foreach inst $echo_srams {
  set column [expr {$index % 4}]
  set y [expr {$index < 4 ? $north_y : $south_y}]
  place_at $inst [expr {$sram_x0 + $column * ($sram_width + $sram_gap)}] $y R0
  incr index
}

# R banks in the east of the middle band
# Both face south, over tile 3 and the region east of it, where the drain,
# solver and filter logic lies beside the detector pins. The 202.5 um above
# them holds the read registers of the southern row's eastern SRAMs.
set bank_width 596.48
set bank_height 118.78
set bank_gap 100.0
set bank_east_x [expr {floor(($core_width - $bank_width) / 0.48) * 0.48}]
set bank_west_x [expr {$bank_east_x - $bank_width - $bank_gap}]
set bank_y [expr {floor(($south_y - 200.0 - $bank_height) / 3.78) * 3.78}]
place_at [lindex $banks 0] $bank_west_x $bank_y R0
place_at [lindex $banks 1] $bank_east_x $bank_y R0

# keep cells away from the macro edges
# Rows within the 40 um halo of a macro are cut, which leaves the router room
# at every SRAM pin and closes the tile channels to cells altogether.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep logic out of the SRAM gaps
# The placer would fill the gaps with cells, and the northern row's nets
# pass through them. Soft blockages admit only repair buffers. The gap
# between the banks gets one as well.
proc soft_blockage {x1 y1 x2 y2} {
  global margin_x margin_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box {}
  foreach value [list $x1 $y1 $x2 $y2] margin [list $margin_x $margin_y $margin_x $margin_y] {
    lappend box [expr {round(($margin + $value) * $dbu)}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setSoft
}
set gaps {}
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$sram_x0 + ($column + 1) * $sram_width + $column * $sram_gap}]
  set x2 [expr {$x1 + $sram_gap}]
  lappend gaps [expr {($x1 + $x2) / 2}]
  soft_blockage $x1 $south_y $x2 [expr {$south_y + $sram_height}]
  soft_blockage $x1 $north_y $x2 [expr {$north_y + $sram_height}]
}
soft_blockage [expr {$bank_west_x + $bank_width}] $bank_y $bank_east_x [expr {$bank_y + $bank_height}]

# pins
# Ports are found by name prefix and placed in bit order. North pins sit
# over the gaps of the northern SRAM row: scan in the western gap, clocks
# and resets in the centre, AXI4-Lite in the eastern one.
proc ports_like {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

proc place_row {ports edge centre pitch} {
  global margin_x margin_y die_width die_height
  if {$edge eq "north"} {
    set layer Metal2
    set size {0.32 0.96}
    set margin $margin_x
  } else {
    set layer Metal3
    set size {0.96 0.32}
    set margin $margin_y
  }
  set position [expr {$margin + $centre - ([llength $ports] - 1) * $pitch / 2.0}]
  foreach port $ports {
    switch $edge {
      north { set location [list $position [expr {$die_height - 0.48}]] }
      west { set location [list 0.48 $position] }
      east { set location [list [expr {$die_width - 0.48}] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set middle_y [expr {($tile_side + $south_y) / 2}]
place_row [ports_like {s_echo_valid s_echo_ready s_echo_last s_echo_data*}] west $middle_y 2.52
place_row [ports_like {m_det_valid m_det_ready m_det_last m_det_data*}] east [expr {$tile_side / 2}] 2.52
place_row [ports_like {scan_in* scan_en test_mode scan_out*}] north [lindex $gaps 0] 2.88
place_row [ports_like {rst_n clk axi_clk axi_rst_n}] north [lindex $gaps 1] 5.76
place_row [ports_like {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}] north [lindex $gaps 2] 1.44

# check that every port has a pin
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# report the utilization with the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCoreAutoPlaceable]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "\[flow\] core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
