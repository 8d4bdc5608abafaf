# Instance outlines for a layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES) w]

# write the die, then every instance with its hierarchy path
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "layout_boxes: wrote $::env(BOXES)"
