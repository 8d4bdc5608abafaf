# Timing of one level, mode and corner on given parasitics
#
# The session reads what sign-off's timing reads: the level's libraries at
# the corner (the tile's views at the top), its final database, the
# committed SDC of the mode without the flow's context, and the SPEF, read
# again after the SDC as sign-off does. It writes the worst setup and hold
# slack of every endpoint, and the worst paths with their nets' loads.

# The level's settings come first: the top's loop over its macro views
# leaves a variable named corner behind.
set ::env(BLOCK) $::env(FILL_LEVEL)
source flow/lib/common.tcl

set level $::env(FILL_LEVEL)
set mode $::env(FILL_MODE_NAME)
set corner $::env(FILL_CORNER)
set db $::env(FILL_DB)
set spef $::env(FILL_SPEF)
set out $::env(FILL_OUT)
set sdc constraints/${level}_$mode.sdc
set label "fill_timing $level $mode $corner"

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
  return [regexp -all -line {^(\[WARNING|Warning)} $text]
}

foreach file [list $db $spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty file $file"
  }
}

# read the libraries as the flow does for this level
suppress_message STA 1212
read_libraries [list $corner]
read_db $db
counted {read_spef $spef}
unset -nocomplain ::flow_context
set ::clock_tree_built 1
if {[counted {read_sdc $sdc}]} {
  fail "warnings while reading $sdc"
}
if {[counted {read_spef $spef}]} {
  fail "warnings while reading $spef"
}

# check the annotation
# A driver whose net has no load is not timed and needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "unknown pin $name in the annotation report"
    }
    set net [$pin net]
    if {$section eq "partially unannotated" || ($net ne "NULL" && [llength [sta::net_load_pins $net]])} {
      incr unannotated
    }
  } elseif {[regexp {^  \S} $line] && $section eq "partially unannotated"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$unannotated} {
  fail "$unannotated loaded drivers without full parasitics"
}

# with FILL_REPORT_TO (a side and an endpoint), report that path alone
if {[info exists ::env(FILL_REPORT_TO)]} {
  lassign $::env(FILL_REPORT_TO) side name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "endpoint $name not found"
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -to $pin -fields {capacitance slew fanout net} \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  if {![string match "*slack (*" $text]} {
    fail "no path to $name"
  }
  set stream [open $out.paths.txt w]
  puts -nonewline $stream $text
  close $stream
  puts "$label: path to $name in $out.paths.txt"
  exit 0
}

# write every endpoint's worst slack
set stream [open $out.tsv w]
set count 0
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $stream [join [list $side [get_full_name [$end pin]] [format %.6f [sta::time_sta_ui [$end slack]]]] \t]
    incr count
  }
}
close $stream
if {!$count} {
  fail "no constrained endpoint"
}

# write the worst paths
sta::redirect_string_begin
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout net} -format full_clock_expanded -digits 3
}
set text [sta::redirect_string_end]
if {![string match "*slack (*" $text]} {
  fail "no path in the report of the worst paths"
}
set stream [open $out.paths.txt w]
puts -nonewline $stream $text
close $stream
puts "$label: $count endpoint slacks in $out.tsv"
