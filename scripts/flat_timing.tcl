# Flat timing across the hierarchy

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_out $::env(FLAT_TOP)
set tile_out $::env(FLAT_TILE)
set tile_module stap_tile
set tiles $::env(FLAT_TILES)
set sdc $::env(FLAT_SDC)
set run_dir $::env(FLAT_RUN_DIR)
set label "flat_timing $mode $corner"

proc progress {message} {
  puts "flat_timing: $message"
  flush stdout
}

# A broken run ends with its own verdict and status 2, apart from a timing miss.
proc fail {message} {
  puts "$::label: ERROR $message"
  exit 2
}

# run a command and count the warnings it prints
proc counted {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail $message
  }
  return [list [regexp -all -line {^Warning} $text] $text]
}

# check the inputs
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
foreach sram $srams {
  lappend libraries $sram_dir/${sram}_$sram_corner.lib
}
set netlists {}
set spefs {}
if {[llength $tiles]} {
  lappend netlists $tile_out/layout/final.v
  lappend spefs $tile_out/parasitics/$corner.spef
}
lappend netlists $top_out/layout/final.v
lappend spefs $top_out/parasitics/$corner.spef
foreach file [list {*}$libraries {*}$netlists {*}$spefs $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty file $file"
  }
}

# read the libraries and link both levels
progress "reading [llength $libraries] libraries at $corner"
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  progress "reading $netlist"
  read_verilog $netlist
}
link_design $design

# find the tiles
# A tile that the top's netlist holds but the list leaves out would get no
# parasitics, so the count is checked as well as each name.
set tile_count 0
foreach inst [get_cells -quiet *] {
  if {[get_property $inst ref_name] eq $tile_module} {
    incr tile_count
  }
}
if {$tile_count != [llength $tiles]} {
  fail "$design holds $tile_count instances of $tile_module, [llength $tiles] are listed"
}
foreach name $tiles {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} {
    fail "tile instance $name not found in $design"
  }
  if {[get_property $inst ref_name] ne $tile_module || ![get_property $inst is_hierarchical]} {
    fail "$name is not a linked $tile_module"
  }
}
progress "linked $design with [llength $tiles] tiles"

# read the parasitics
set spef_warnings 0
set spef_messages {}
progress "reading [lindex $spefs end]"
lassign [counted {read_spef [lindex $spefs end]}] count text
incr spef_warnings $count
append spef_messages $text
foreach name $tiles {
  progress "reading [lindex $spefs 0] into $name"
  lassign [counted {read_spef -path $name [lindex $spefs 0]}] count text
  incr spef_warnings $count
  append spef_messages $text
}

# read the constraints
# The SDC counts the port budgets from the mean clock arrival once the tree is
# built. Without ::flow_context it also sets the functional case analysis.
progress "reading $sdc"
unset -nocomplain ::flow_context
set ::clock_tree_built 1
lassign [counted {read_sdc $sdc}] sdc_warnings text
if {$sdc_warnings} {
  fail "$sdc_warnings warnings while reading $sdc"
}
set_propagated_clock [all_clocks]

# check the annotation
# A driver whose net has no load, such as a dummy clock load, is not timed and
# needs no parasitics.
progress "checking the parasitic annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set stream [open $run_dir/unannotated.txt w]
puts -nonewline $stream $annotation
close $stream
set unannotated {}
set unloaded 0
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "unannotated"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail "unknown pin $name in the annotation report"
      }
      set net [$pin net]
      if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    } elseif {$section eq "partially unannotated"} {
      lappend partial $name
    } else {
      fail "unparsed line in the annotation report: $line"
    }
  } elseif {[regexp {^  \S} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {[llength $unannotated] || [llength $partial]} {
  fail "[llength $unannotated] loaded drivers without parasitics and [llength $partial] partly annotated\
    ([join [lrange [concat $unannotated $partial] 0 4] {, }]), see $run_dir/unannotated.txt"
}

# collect the boundary pins
# The tiles' own pins mark the boundary. On a design without tiles its ports do.
if {[llength $tiles]} {
  set boundary [get_pins [lmap name $tiles { string cat $name /* }]]
  set inputs {}
  set outputs {}
  foreach pin $boundary {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
} else {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set boundary [concat $inputs $outputs]
}

# worst slack in ns of the paths that match, empty when none does
proc worst {min_max args} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [sta::time_sta_ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# endpoints with negative slack among the paths that match
proc violators {min_max args} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count [sta::endpoint_count] \
      -endpoint_path_count 1 -slack_max 0.0 {*}$args] {
    if {[$path_end slack] < 0.0} {
      dict set names [get_full_name [$path_end pin]] 1
    }
  }
  return [dict size $names]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  return [format %.3f $slack]
}

# time the paths
progress "timing [llength $boundary] boundary pins"
set rows [list \
  overall {} \
  "across the boundary" [list -through $boundary] \
  "into a tile" [list -through $inputs] \
  "out of a tile" [list -through $outputs]]
if {[llength $tiles]} {
  lappend rows "tile to tile" [list -through $outputs -through $inputs]
}
set table {}
foreach {row filter} $rows {
  set setup [worst max {*}$filter]
  set hold [worst min {*}$filter]
  dict set table $row [list $setup $hold]
  progress [format "%-20s setup %8s  hold %8s" $row [slack_text $setup] [slack_text $hold]]
}
set setup_violators [sta::endpoint_violation_count max]
set hold_violators [sta::endpoint_violation_count min]
set boundary_setup_violators [violators max -through $boundary]
set boundary_hold_violators [violators min -through $boundary]
foreach row {overall "across the boundary"} {
  foreach slack [dict get $table $row] {
    if {$slack eq ""} {
      fail "no constrained path $row"
    }
  }
}

# compare the mean clock arrivals
# The SDC counts the port budgets from the mean arrival of every register,
# which here takes in the tiles and the SRAMs. The top's own sign-off leaves
# out both as macros, so its budgets count from the mean of the top's flops.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  set every {}
  set own {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    lappend every $time
    set name [get_full_name $pin]
    set inside [expr {[get_property [$pin instance] ref_name] in $srams}]
    foreach tile $tiles {
      if {[string first $tile/ $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend own $time
    }
  }
  if {![llength $own]} {
    fail "no register of the top's own on $clock"
  }
  dict set arrivals $clock [list [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] \
    [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
}

# write the report
set report $run_dir/report.txt
set stream [open $report w]
puts $stream "Flat timing of $design, mode $mode, corner $corner\n"
puts $stream "Inputs"
foreach file [list {*}$netlists {*}$spefs $sdc {*}$libraries] {
  puts $stream "  $file"
}
puts $stream "  tile instances: [expr {[llength $tiles] ? $tiles : {none}}]\n"
puts $stream "Parasitic annotation"
puts $stream "  loaded drivers without parasitics  0"
puts $stream "  partly annotated drivers           0"
puts $stream "  drivers without a load (not timed) $unloaded"
puts $stream "  SPEF warnings                      $spef_warnings"
foreach line [lrange [split [string trim $spef_messages] "\n"] 0 9] {
  puts $stream "    $line"
}
puts $stream ""
puts $stream "Mean clock arrival (ns)"
puts $stream [format "  %-10s %14s %14s %10s" clock "every register" "top's flops" difference]
dict for {clock means} $arrivals {
  puts $stream [format "  %-10s %14.3f %14.3f %10.3f" $clock {*}$means [expr {[lindex $means 0] - [lindex $means 1]}]]
}
puts $stream ""
puts $stream "Worst slack (ns)"
puts $stream [format "  %-22s %10s %10s" paths setup hold]
dict for {row slacks} $table {
  puts $stream [format "  %-22s %10s %10s" $row [slack_text [lindex $slacks 0]] [slack_text [lindex $slacks 1]]]
}
puts $stream ""
puts $stream "Violating endpoints"
puts $stream [format "  %-22s %10s %10s" paths setup hold]
puts $stream [format "  %-22s %10d %10d" overall $setup_violators $hold_violators]
puts $stream [format "  %-22s %10d %10d" "across the boundary" $boundary_setup_violators $boundary_hold_violators]
close $stream

# write the worst paths
# Each section holds the worst path of every path group, worst first.
set paths {-format full_clock_expanded -fields {slew cap fanout} -digits 3 -group_path_count 1 -sort_by_slack}
foreach {title min_max filter} [list \
    "Worst setup paths across the boundary" max [list -through $boundary] \
    "Worst hold paths across the boundary" min [list -through $boundary] \
    "Worst setup paths" max {} \
    "Worst hold paths" min {}] {
  sta::redirect_string_begin
  report_checks -path_delay $min_max {*}$filter {*}$paths
  set text [string trim [sta::redirect_string_end]]
  if {$text eq "" || ![string match "*slack (*" $text]} {
    fail "empty section '$title'"
  }
  set stream [open $report a]
  puts $stream "\n$title\n[string repeat = [string length $title]]\n\n$text"
  close $stream
}
progress "wrote $report"

# print the verdict
# A timing miss exits with 1, so that make can tell it from a broken run.
set slacks [concat {*}[dict values $table]]
set worst_slack [tcl::mathfunc::min {*}[lsearch -all -inline -not $slacks ""]]
set verdict [expr {$worst_slack < 0.0 || $setup_violators || $hold_violators ? "FAIL" : "PASS"}]
lassign [dict get $table overall] setup hold
lassign [dict get $table "across the boundary"] boundary_setup boundary_hold
puts [format "%s: %s setup %.3f hold %.3f, boundary setup %.3f hold %.3f, violating endpoints setup %d hold %d" \
  $label $verdict $setup $hold $boundary_setup $boundary_hold $setup_violators $hold_violators]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
