# Stage reports

# count cells and area
proc design_figures {} {
  set block [ord::get_db_block]
  set figures [dict create cells 0 buffers 0 inverters 0 flops 0 scan_flops 0 clock_gates 0 ties 0 \
    area 0.0 buffer_area 0.0 macros 0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + [$master getWidth] * [$master getHeight] / 1.0e6}]
      continue
    }
    if {![$master isCoreAutoPlaceable]} continue
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    switch -glob $name {
      sg13g2_buf_* - sg13g2_dlygate* {
        dict incr figures buffers
        dict set figures buffer_area [expr {[dict get $figures buffer_area] + $area}]
      }
      sg13g2_inv_* { dict incr figures inverters }
      sg13g2_sdf* { dict incr figures flops; dict incr figures scan_flops }
      sg13g2_df* { dict incr figures flops }
      sg13g2_*lgcp* { dict incr figures clock_gates }
      sg13g2_tie* { dict incr figures ties }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  dict set figures core_area $core_area
  if {$core_area > 0} {
    dict set figures utilization [expr {([dict get $figures area] + [dict get $figures macro_area]) / $core_area}]
  } else {
    dict set figures utilization 0.0
  }
  return $figures
}

# report timing and size
proc report_stage {stage} {
  global report_dir report_corner
  set figures [design_figures]
  set timing $report_dir/${stage}_timing.txt
  set paths {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
  report_checks -path_delay max -group_path_count 10 -scenes $report_corner {*}$paths > $timing
  report_checks -path_delay min -group_path_count 3 -scenes $report_corner {*}$paths >> $timing
  set setup_slack [worst_slack -max -scene $report_corner]
  set setup_tns [total_negative_slack -max -scene $report_corner]

  set summary $report_dir/${stage}_summary.txt
  set stream [open $summary w]
  puts $stream "stage $stage"
  puts $stream [format "setup worst slack at %s  %.3f ns" $report_corner $setup_slack]
  puts $stream [format "setup total negative slack  %.3f ns" $setup_tns]
  foreach corner [sta::get_scenes] {
    set name $corner
    puts $stream [format "hold worst slack at %s  %.3f ns" $name [worst_slack -min -scene $name]]
  }
  puts $stream [format "cells  %d" [dict get $figures cells]]
  puts $stream [format "cells without buffers  %d" [expr {[dict get $figures cells] - [dict get $figures buffers]}]]
  foreach key {buffers inverters flops scan_flops clock_gates ties} {
    puts $stream [format "%s  %d" $key [dict get $figures $key]]
  }
  puts $stream [format "cell area  %.1f um2" [dict get $figures area]]
  puts $stream [format "cell area without buffers  %.1f um2" \
    [expr {[dict get $figures area] - [dict get $figures buffer_area]}]]
  puts $stream [format "macros  %d, %.1f um2" [dict get $figures macros] [dict get $figures macro_area]]
  puts $stream [format "core area  %.1f um2" [dict get $figures core_area]]
  puts $stream [format "utilization  %.1f %%" [expr {100.0 * [dict get $figures utilization]}]]
  close $stream

  set stream [open $summary]
  foreach line [split [string trim [read $stream]] "\n"] {
    puts "\[flow\] $line"
  }
  close $stream
}

# report the clock arrivals
# Registers are summed up by clock and corner, and every macro clock pin is
# listed, since the top clocks SRAMs and tiles early on purpose.
proc report_clock_arrivals {stage} {
  global report_dir
  set stream [open $report_dir/${stage}_clock_arrivals.txt w]
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend registers [list $clock $corner] $time
      }
    }
  }
  puts $stream [format "%-10s %-18s %7s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns]
  dict for {key times} $registers {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%-10s %-18s %7d %9.3f %9.3f %9.3f" {*}$key [llength $times] \
      [expr {1e9 * [tcl::mathfunc::min {*}$times]}] [expr {1e9 * $mean}] [expr {1e9 * [tcl::mathfunc::max {*}$times]}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && ![regexp {^(CLK|A_CLK|clk|axi_clk)$} [[$iterm getMTerm] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
          puts $stream [format "%-10s %-18s %s %9.3f" $clock $corner [get_full_name $pin] [expr {1e9 * $time}]]
        }
      }
    }
  }
  close $stream
  set stream [open $report_dir/${stage}_clock_arrivals.txt]
  foreach line [lrange [split [string trim [read $stream]] "\n"] 0 8] {
    puts "\[flow\] $line"
  }
  close $stream
}
