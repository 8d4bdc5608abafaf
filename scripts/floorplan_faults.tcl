# Broken copy of a placed database

source flow/$::env(BLOCK)/setup.tcl
set fault $::env(FAULT)
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sort the macros into tiles and the rest
set tiles {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend others [list [$inst getName] $inst]
  }
}

# move a fixed macro and fix it again
proc move_macro {inst x y orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# plant the fault
switch $fault {
  flipped_sram {
    if {[llength $others] == 0} {
      error "no macro besides $tile_master to flip"
    }
    set inst [lindex [lsort -dictionary -index 0 $others] 0 1]
    set box [$inst getBBox]
    set was [$inst getOrient]
    move_macro $inst [$box xMin] [$box yMin] MX
    puts "\[fault\] flipped [$inst getName] ([[$inst getMaster] getName]) from $was to MX in place"
  }
  wide_tile_channel {
    if {[llength $tiles] < 3} {
      error "fewer than three instances of $tile_master"
    }
    # Move the second tile from the west, so that the row's ends and their
    # halos stay where the placer left room for them.
    set inst [lindex [lsort -integer -index 0 $tiles] 1 1]
    set box [$inst getBBox]
    move_macro $inst [expr {[$box xMin] + round(4.8 * $dbu)}] [$box yMin] [$inst getOrient]
    puts "\[fault\] moved [$inst getName] 4.8 um east"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
puts "\[fault\] wrote $::env(FAULT_OUT)"
