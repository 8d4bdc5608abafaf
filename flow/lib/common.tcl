# Shared session setup

set block $::env(BLOCK)
set build_dir build/$block
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$block/setup.tcl
file mkdir $report_dir

# capacitance of each corner's parasitics
# Sign-off times the slow corner with maximum and the fast corner with minimum
# RC: the kit's one extraction corner with every capacitance scaled by 1.12
# and 0.88, as the C_UNIT lines of its SPEF files show. The flow scales its
# estimates and its extraction alike, so that repair sees the loads that
# sign-off times. With nominal wires the tile's final stage read +0.158 ns of
# setup where sign-off read -0.379 ns on the same layout (run r04).
set rc_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# read the kit
proc read_libraries {corners} {
  global platform_dir extra_libs
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
    if {[info exists extra_libs($corner)]} {
      foreach lib $extra_libs($corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc read_layouts {} {
  global platform_dir extra_lefs
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  if {[info exists extra_lefs]} {
    foreach lef $extra_lefs {
      read_lef $lef
    }
  }
}

# read the flow constraints
# The flow's context leaves the test pins free in the SDC. OpenSTA only warns
# about a name that matches nothing, so every warning while the SDC is read
# stops the stage.
proc read_constraints {{context implementation}} {
  global sdc_files platform_dir
  set ::flow_context $context
  set ::sdc_warnings 0
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    incr ::sdc_warnings
    ::sta::sta_warn_unchecked $id $message
  }
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_unchecked ::sta::sta_warn
  if {$::sdc_warnings > 0} {
    error "$::sdc_warnings warnings while reading $sdc_files"
  }
  set_corner_rc
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# set each loaded corner's wire and via RC
# The kit's values, with capacitance scaled to the corner as sign-off does.
proc set_corner_rc {} {
  global platform_dir rc_scale
  set stream [open $platform_dir/setRC.tcl]
  set lines [split [read $stream] "\n"]
  close $stream
  set count 0
  foreach corner $::loaded_corners {
    set scale [dict get $rc_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      set words [regexp -all -inline {\S+} $line]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
      }
      {*}$words -corner $corner
      incr count
    }
  }
  if {$count == 0} {
    error "no RC setting read from $platform_dir/setRC.tcl"
  }
}

# extract, and write and read a SPEF for each corner
# The nominal SPEF gets one copy a corner with its C_UNIT scaled, as sign-off
# writes its own, and the session reads the copies of its loaded corners.
proc extract_corners {name} {
  global platform_dir build_dir rc_scale
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  set stream [open $build_dir/$name.spef]
  set text [read $stream]
  close $stream
  dict for {corner scale} $rc_scale {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "$build_dir/$name.spef has no '*C_UNIT 1 PF' line"
    }
    set stream [open $build_dir/$name.$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
  }
  unset text scaled
  read_corner_spefs $name
}

proc read_corner_spefs {name} {
  global build_dir
  foreach corner $::loaded_corners {
    read_spef -corner $corner $build_dir/$name.$corner.spef
  }
}

# open a saved stage
# From the clock tree on, the SDC counts the port budgets from the tree's mean
# arrival, and every clock is propagated.
proc open_stage {name} {
  global build_dir flow_corners
  read_libraries $flow_corners
  read_db $build_dir/$name.odb
  set ::clock_tree_built [regexp {^(4_1_cts|4_cts|[56]_)} $name]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "\[flow\] wrote $build_dir/$name.odb"
}

# set the routing layers
proc set_block_layers {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

# make tracks on the cell grid
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get
# pitches of 0.48 across and 0.42 up. TopMetal keeps the platform's.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

source flow/lib/report.tcl
source flow/lib/checks.tcl
