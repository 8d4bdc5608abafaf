# Flat timing of the tile interfaces

set mode $::env(LOOP_MODE)
set corner $::env(LOOP_CORNER)
set top_out $::env(LOOP_TOP)
set tile_out $::env(LOOP_TILE)
set report $::env(LOOP_REPORT)
set tile_lib [expr {[info exists ::env(LOOP_TILE_LIB)] ? $::env(LOOP_TILE_LIB) : ""}]
set tiles {g_tile[0].u_tile g_tile[1].u_tile g_tile[2].u_tile g_tile[3].u_tile}

# A broken run ends with status 2 and names its cause.
proc fail {message} {
  puts "loop_timing: ERROR $message"
  exit 2
}

# check the inputs
# The SRAMs' -55 C view stands in the fast corner, as in the flat timing check.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend libraries $sram_dir/${sram}_$sram_corner.lib
}
set top_spef $top_out/parasitics/$corner.spef
set tile_spef $tile_out/parasitics/$corner.spef
set sdc constraints/stap_$mode.sdc
# A tile view in LOOP_TILE_LIB stands in for the tile's netlist, as the top's
# own sign-off times it.
if {$tile_lib ne ""} {
  lappend libraries $tile_lib
  set tile_files {}
} else {
  set tile_files [list $tile_out/layout/final.v $tile_spef]
}
foreach file [list {*}$libraries {*}$tile_files $top_out/layout/final.v $top_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty file $file"
  }
}

# read the libraries at one corner
puts "loop_timing: reading the libraries at $corner"
foreach library $libraries {
  read_liberty $library
}

# link both levels and read their parasitics
if {$tile_lib ne ""} {
  puts "loop_timing: reading the netlist and parasitics of $top_out, the tiles as $tile_lib"
} else {
  puts "loop_timing: reading the netlists and parasitics of $top_out and $tile_out"
  read_verilog $tile_out/layout/final.v
}
read_verilog $top_out/layout/final.v
link_design stap
if {[catch {read_spef $top_spef} message]} {
  fail "reading $top_spef: $message"
}
foreach tile $tiles {
  if {$tile_lib ne ""} {
    break
  }
  if {[catch {read_spef -path $tile $tile_spef} message]} {
    fail "reading $tile_spef into $tile: $message"
  }
}

# read the top's constraints as sign-off does
unset -nocomplain ::flow_context
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# check the annotation as the flat timing check does
# A driver whose net has no load, such as a dummy clock load, is not timed and
# needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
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
puts "loop_timing: parasitics missing on [llength $unannotated] loaded drivers, partial on [llength $partial],\
  $unloaded drivers without a load left out"
if {[llength $unannotated] || [llength $partial]} {
  fail "[llength $unannotated] loaded drivers without parasitics and [llength $partial] partly annotated\
    ([join [lrange [concat $unannotated $partial] 0 4] {, }])"
}

# group the tile pins by interface
set groups {
  bc_ {input {^bc_(quad|phase|angle)}}
  ctl_ {input {^ctl_}}
  sn_ {input {^sn_}}
  sd_ {output {^sd_}}
  dr_ {output {^dr_}}
}
dict for {name spec} $groups {
  dict set pins $name {}
}
foreach tile $tiles {
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set port [lindex [split [get_full_name $pin] /] end]
    dict for {name spec} $groups {
      lassign $spec direction pattern
      if {[get_property $pin direction] eq $direction && [regexp $pattern $port]} {
        dict lappend pins $name $pin
      }
    }
  }
}

# report the worst path through each group
set empty {}
set stream [open $report w]
puts $stream "Tile interfaces of stap, mode $mode, corner $corner, tiles [expr {$tile_lib ne {} ? "as $tile_lib" : {flat}}]\n"
puts $stream [format "%-6s %5s %8s %8s  %s" pins count setup hold "worst setup path; worst hold path"]
dict for {name group} $pins {
  set row {}
  set ends {}
  if {![llength $group]} {
    lappend empty "$name (no pins)"
    continue
  }
  foreach min_max {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $min_max -through $group -group_path_count 1] {
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      lappend row "no path"
      lappend ends "none"
      lappend empty "$name ($min_max)"
      continue
    }
    lappend row [format %.3f [sta::time_sta_ui [$worst slack]]]
    lappend ends "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  }
  set line [format "%-6s %5d %8s %8s  %s" $name [llength $group] {*}$row [join $ends "; "]]
  puts $stream $line
  puts "loop_timing: $line"
}
close $stream
puts "loop_timing: wrote $report"

# A group without pins or without a path has no figure.
if {$empty ne ""} {
  fail "no figure for [join $empty {, }]"
}
