# Tie cell sharing

# share each tie cell among up to eight nearby pins
# A tie that drives output ports keeps them, and its other loads move to
# shared ties. Every flop of this kit has a reset pin, tied high where the RTL has no
# asynchronous reset. One tie cell per pin would add a cell for every flop,
# so the tie nets are split by location once the loads are placed.
proc share_ties {{fanout 8}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set serial 0
  set created 0
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [$box xMin] [expr {[$box yMin] / (2 * $row_height)}] $iterm]
      }
    }
    if {[llength $loads] <= $fanout} continue

    # order the loads in bands and cut them into groups
    set order {}
    foreach band [lsort -integer -unique [lmap load $loads {lindex $load 1}]] {
      set members [lsearch -all -inline -integer -index 1 $loads $band]
      set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer -index 0 $direction $members]
    }
    set port [[$output getMTerm] getName]
    for {set first 0} {$first < [llength $order]} {incr first $fanout} {
      set group [lrange $order $first [expr {$first + $fanout - 1}]]
      incr serial
      set tie [odb::dbInst_create $block $master "tie_shared_$serial"]
      set tie_net [odb::dbNet_create $block "tie_shared_net_$serial"]
      [$tie findITerm $port] connect $tie_net
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $tie_net
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
      incr created
    }
    # keep the first tie for the ports of a constant output
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "\[flow\] replaced $removed tie cells with $created shared ones"
}
