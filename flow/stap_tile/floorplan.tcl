# Rotation tile floorplan

# outline
# The die is 705.6 um square, a multiple of both track pitches. The core
# holds 184 rows of 1456 sites, which puts the scanned cells at 62%.
set die_side 705.60
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area {3.36 3.78 702.24 699.30}
make_routing_tracks

# pins on the north edge
# Inputs from the boundary unit and the scheduler lie west of the clock and
# outputs east of it, each interface as one group in bit order.
set west_groups {{sn_valid sn_data*} {bc_quad*} {bc_phase*} {bc_angle*} {ctl_*} {tile_id* rst_n scan_en test_mode scan_in*}}
set east_groups {{scan_out*} {sd_valid sd_data*} {dr_valid dr_addr*} {dr_data*}}
set pin_pitch 2.88
set group_gap 8.64
set pin_layer Metal2
set pin_depth 0.96
set pin_width 0.32

proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

set north [expr {$die_side - $pin_depth / 2}]
set centre [expr {round($die_side / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer $pin_layer -location [list $centre $north] \
  -pin_size [list $pin_width $pin_depth] -force_to_die_boundary

# place each side outward from the clock
foreach {side groups} [list -1 $west_groups 1 $east_groups] {
  set x [expr {$centre + $side * $group_gap}]
  if {$side < 0} {
    set groups [lreverse $groups]
  }
  foreach group $groups {
    set ports [group_ports $group]
    if {$side < 0} {
      set ports [lreverse $ports]
    }
    foreach port $ports {
      place_pin -pin_name $port -layer $pin_layer -location [list $x $north] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
      set x [expr {$x + $side * $pin_pitch}]
    }
    set x [expr {$x + $side * ($group_gap - $pin_pitch)}]
  }
}

# check that every port is placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
