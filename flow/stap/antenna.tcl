# Suppressor top antenna diodes

# put a diode beside each tile input and each gate that a tile drives
# The tile's abstract has no antenna values, so the router can't see the
# gates behind its inputs or the long wires from its outputs. Each diode is
# placed at the pin or the gate and legalized.
proc place_block_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "stap_tile"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set cell [odb::dbInst_create $block $diode diode_[incr count]]
        lassign [$target getAvgXY] found x y
        if {!$found} {
          lassign [[$target getInst] getLocation] x y
        }
        if {[[[$target getInst] getMaster] isBlock]} {
          set y [expr {[[[$target getInst] getBBox] yMax] + 42000}]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
      }
    }
  }
  global_connect
  detailed_placement
  puts "\[flow\] $count diodes at the tiles' pins and loads"
}
