# Setup repair without buffer chains

# take out rebuffer cells strung in series
# repair_timing can string rebuffer cells one after another on a net and then
# fail on the path through them (17 buf_1 in a row on the tile's worst path at
# global route). Each rebuffer cell that drives only another one goes, and
# its load moves to the cell's input net.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "\[flow\] removed [llength $names] chained rebuffer cells"
  return [llength $names]
}

# repair setup, then size the paths again once the chains are out
proc repair_setup {margin estimate} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  if {[remove_rebuffer_chains] > 0} {
    {*}$estimate
    repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose -skip_buffering
  }
}
