# Port nets that carry their port's name
#
# The top's second ECO session moves an output port onto a new net that the
# port's own new cell drives, and the old net, which the old driver still
# drives, keeps the port's name. The Verilog writer then joins that net to
# the port: at sign-off, 39 outputs had two drivers and a loop through their
# new buffer, and differed from the synthesised netlist (run r13). The final
# stage therefore renames each such old net and gives the port's net the
# port's name. Names alone change, so the layout stays as it is.

# Returns the number of ports whose net was renamed.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set serial 0
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name [$bterm getName]
    if {[$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      if {[llength [$other getBTerms]]} {
        error "net $name carries the port [[lindex [$other getBTerms] 0] getName]"
      }
      while {[$block findNet "port_inner_[incr serial]"] ne "NULL"} {}
      $other rename "port_inner_$serial"
    }
    $net rename $name
    incr renamed
  }
  return $renamed
}
