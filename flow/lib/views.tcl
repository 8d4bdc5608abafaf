# Timing view of a hardened block

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set role [lindex [split $corner _] 0]

# read one corner only
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
read_libraries [list $corner]
read_db $::env(VIEW_DB)
set ::clock_tree_built [regexp {(4_1_cts|4_cts|[56]_[^/]*)\.odb$} $::env(VIEW_DB)]
read_constraints timing_model
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# take the extracted parasitics where the block is routed
# A routed database without its corner's SPEF stops the session.
set spef [file rootname $::env(VIEW_DB)].$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[regexp {[56]_[^/]*\.odb$} $::env(VIEW_DB)]} {
  error "routed database $::env(VIEW_DB) without its SPEF $spef"
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${top}_$role -cell_name $top $build_dir/${top}_$role.lib
puts "\[flow\] wrote $build_dir/${top}_$role.lib at $corner from $::env(VIEW_DB)"

# write the mean clock latency of the block's registers
# The top clocks each hardened block early by this amount.
set stream [open $build_dir/${top}_$role.latency w]
puts $stream [format %.3f [mean_clock_arrival clk]]
close $stream
puts "\[flow\] mean clk latency [format %.3f [mean_clock_arrival clk]] ns at $corner"
