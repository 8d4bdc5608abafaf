# Stand-alone SDC of the top at one mode and corner

source flow/lib/common.tcl
set out_dir $::env(HANDOFF_DIR)
set log_dir $::env(HANDOFF_LOGS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set role [lindex [split $corner _] 0]
set project_sdc constraints/${top}_$mode.sdc
set generator scripts/handoff_sdc.tcl

proc progress {message} {
  puts "handoff sdc: $message"
  flush stdout
}

# read the layout as sign-off times it
read_libraries [list $corner]
read_db $build_dir/6_final.odb
set spef $build_dir/6_final.$corner.spef
read_spef $spef
progress "read $build_dir/6_final.odb and $spef"

# record the SDC commands as they run
# Each call keeps its words, with object lists turned back into names, and
# the source line that made it, so that the written file keeps the project's
# comments.
set recorded {}
set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
  set_propagated_clock set_case_analysis set_driving_cell set_drive set_load set_input_transition
  set_timing_derate set_max_fanout set_max_transition set_max_capacitance set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
proc record_call {command args} {
  set site {}
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set site [list [dict get $frame file] [dict get $frame line]]
      break
    }
  }
  lappend ::recorded [list $command $args $site]
  # OpenSTA reads each frame's command as a list to find the SDC line, and
  # a frame with an argument expansion is no list.
  return [eval [linsert $args 0 ::handoff_real_$command]]
}
foreach command $commands {
  rename ::$command ::handoff_real_$command
  interp alias {} ::$command {} record_call $command
}

# refuse a project file with a command that the list leaves out
# Such a command would be applied here and missing from the written file.
set stream [open $project_sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*((set|create|group|remove|unset)_\w+)} $line -> command] && $command ni $commands} {
    error "$project_sdc uses $command, which $generator does not write"
  }
}
close $stream

# read the project's SDC as sign-off does
# The resets and test pins are timed as in the chip only without
# ::flow_context, and the budgets count from the built tree. The file is
# sourced, not read by read_sdc, so that every call knows its line.
unset -nocomplain ::flow_context
set ::clock_tree_built 1
set warnings 0
rename ::sta::sta_warn ::sta::handoff_sta_warn
proc ::sta::sta_warn {id message} {
  incr ::warnings
  ::sta::handoff_sta_warn $id $message
}
uplevel #0 [list source $project_sdc]
rename ::sta::sta_warn {}
rename ::sta::handoff_sta_warn ::sta::sta_warn
foreach command $commands {
  interp alias {} ::$command {}
  rename ::handoff_real_$command ::$command
}
if {$warnings} {
  error "$warnings warnings while reading $project_sdc"
}
set_propagated_clock [all_clocks]
read_spef $spef
progress "read $project_sdc, [llength $recorded] commands"

# measure the worst slacks that the stand-alone file must give again
# Paths from the inputs and to the outputs are measured apart, since the
# design's worst paths may not touch a port.
proc worst {min_max args} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $slack
}
set slacks {}
foreach {min_max filter} [list max {} min {} max [list -from [all_inputs -no_clocks]] min [list -from [all_inputs -no_clocks]] \
    max [list -to [all_outputs]] min [list -to [all_outputs]]] {
  lappend slacks [worst $min_max {*}$filter]
}
lassign $slacks setup hold
progress [format "project SDC at %s in %s: setup %.4f hold %.4f, from inputs %.4f %.4f, to outputs %.4f %.4f ns" \
  $corner $mode {*}$slacks]

# write the slew at each input
# These are the slews that the specification's driver gives, with which the
# Liberty view is written.
set stream [open $log_dir/port_slews_${mode}_$corner.tsv w]
foreach port [all_inputs] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  puts $stream [format "%s\t%.4f\t%.4f" [get_full_name $port] \
    [sta::time_sta_ui [$vertex slew rise max]] [sta::time_sta_ui [$vertex slew fall max]]]
}
close $stream

# turn an argument back into text
# Object lists become get_* calls. A whole bus is written with a wildcard,
# and all inputs or outputs by all_inputs and all_outputs.
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    dict incr bus_width $bus
  }
}
set all_input_names [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_output_names [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc port_text {names} {
  global bus_width all_input_names all_output_names
  set names [lsort $names]
  if {$names eq $all_input_names} {
    return {[all_inputs]}
  }
  if {$names eq $all_output_names} {
    return {[all_outputs]}
  }
  set count {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict incr count $bus
    }
  }
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $count $bus] == [dict get $bus_width $bus]} {
      if {"$bus\[*\]" ni $words} {
        lappend words "$bus\[*\]"
      }
    } else {
      lappend words $name
    }
  }
  return "\[get_ports {[join $words]}\]"
}

proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc argument_text {argument} {
  set types [lsort -unique [lmap word $argument {object_type $word}]]
  if {[llength $argument] == 0 || $types eq "{}" || $types eq ""} {
    if {[string is double -strict $argument]} {
      return [format %.6g $argument]
    }
    if {$argument eq [current_design]} {
      return {[current_design]}
    }
    return [expr {[llength $argument] > 1 || [string match {*[ \[\]$]*} $argument] ? "{$argument}" : $argument}]
  }
  switch $types {
    Port {
      return [port_text [lmap object $argument {get_full_name $object}]]
    }
    Pin {
      return "\[get_pins {[join [lmap object $argument {get_full_name $object}]]}\]"
    }
    Clock {
      return "\[get_clocks {[lmap object $argument {get_name $object}]}\]"
    }
    Instance - Cell {
      if {[llength $argument] == 1 && [get_full_name $argument] in [list "" [current_design]]} {
        return {[current_design]}
      }
      return "\[get_cells {[lmap object $argument {get_full_name $object}]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[lmap object $argument {get_name $object}]}\]"
    }
  }
  error "cannot write an argument of type $types"
}

# clock arrival at a reference pin, late or early, in ns
proc reference_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name
    if {$name eq $clock} {
      set found [sta::time_sta_ui $time]
    }
  }
  if {$found eq ""} {
    error "no $side arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# write a port delay with the reference pin's arrival in it
# OpenSTA takes the reference pin's late arrival for -max and its early one
# for -min, and adds it to an input delay and takes it from an output delay.
# A delay without -min or -max is written once for each, because the late
# and early arrivals differ by the derates.
set arrivals {}
proc port_delay_lines {command words} {
  set flags {}
  set clock ""
  set reference ""
  set values {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr at]]
      }
      -reference_pin {
        set reference [lindex $words [incr at]]
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend values $word
        }
      }
    }
  }
  lassign $values delay objects
  set sides [lmap flag $flags { if {$flag in {-max -min}} {set flag} else continue }]
  set flags [lmap flag $flags { if {$flag in {-max -min}} continue else {set flag} }]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set lines {}
  foreach side $sides {
    set value $delay
    if {$reference ne ""} {
      set name [expr {[object_type $clock] eq "Clock" ? [get_name $clock] : $clock}]
      set arrival [reference_arrival $reference $name [string range $side 1 end]]
      dict set ::arrivals $name $side $arrival
      set value [format %.4f [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]]
    }
    set line [list $command]
    if {$clock ne ""} {
      lappend line -clock [argument_text $clock]
    }
    lappend line {*}$flags $side $value [argument_text $objects]
    lappend lines [join $line]
  }
  return $lines
}

# take the comments at the head of a source paragraph
proc paragraph_comment {file line} {
  global source_lines
  if {![info exists source_lines($file)]} {
    set stream [open $file]
    set source_lines($file) [split [read $stream] "\n"]
    close $stream
  }
  set lines $source_lines($file)
  set at [expr {$line - 1}]
  while {$at > 0 && [string trim [lindex $lines [expr {$at - 1}]]] ne ""} {
    incr at -1
  }
  set comment {}
  set kept 1
  while {[regexp {^\s*#} [lindex $lines $at]]} {
    # Leave out what the project file says about the flow's own reading of
    # it, which this file does not have.
    if {[regexp {^\s*# The flow } [lindex $lines $at]]} {
      set kept 0
    }
    if {$kept} {
      lappend comment [string trim [lindex $lines $at]]
    }
    incr at
  }
  return [list $at $comment]
}

# build the body
set body {}
set last_paragraph ""
set clocks_done 0
foreach call $recorded {
  lassign $call command words site
  if {$site ne "" && [file normalize [lindex $site 0]] eq [file normalize $project_sdc]} {
    lassign [paragraph_comment {*}$site] paragraph comment
    if {$paragraph ne $last_paragraph} {
      if {$clocks_done == 1} {
        lappend body "" "# The clock tree is built, so every clock is propagated." "set_propagated_clock \[all_clocks\]"
        set clocks_done 2
      }
      lappend body "" {*}$comment
      set last_paragraph $paragraph
    }
  }
  if {$command eq "create_clock" && !$clocks_done} {
    set clocks_done 1
  }
  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[port_delay_lines $command $words]
  } else {
    lappend body [join [concat $command [lmap word $words {argument_text $word}]]]
  }
}

# write the file
set sdc $out_dir/${top}_${mode}_$role.sdc
set stream [open $sdc w]
puts $stream "# Suppressor top, $mode mode, $corner"
puts $stream "#"
puts $stream "# Generated by $generator from $project_sdc, the final layout and its"
puts $stream "# extracted parasitics at $corner. It reads no other file."
puts $stream "# The port budgets count from the clock's arrival at a register near the mean"
puts $stream "# of the block's registers. Each input delay below is the budget plus that"
puts $stream "# arrival, and each output delay the budget less it:"
dict for {clock sides} $arrivals {
  puts $stream [format "# %s %.4f ns late (-max), %.4f ns early (-min)." $clock [dict get $sides -max] [dict get $sides -min]]
}
puts $stream "# Worst slack with the project's SDC: setup [format %.4f $setup] ns, hold [format %.4f $hold] ns."
puts $stream "\ncurrent_design $top"
puts $stream [join $body "\n"]
close $stream
progress "wrote $sdc"

set stream [open $log_dir/${top}_${mode}_$role.slack w]
puts $stream $slacks
close $stream
