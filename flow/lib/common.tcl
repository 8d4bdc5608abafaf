# Shared session setup

set block $::env(BLOCK)
set build_dir build/$block
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$block/setup.tcl
file mkdir $report_dir

# read the kit
proc read_libraries {corners} {
  global platform_dir extra_libs
  define_corners {*}$corners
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
  source $platform_dir/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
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
