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

# write a view at each pair of clock and data slews
# write_timing_model gives a check arc as one number and a delay arc over the
# load alone, both at the input slews as set. The top drives some tile inputs
# through long nets with slews near 2 ns at slow, which the ideal edge of a
# single view leaves out, so views at several slews are merged into tables.
set clock_slews {0.0 0.1 0.2 0.4}
set data_slews {0.0 0.3 0.8 1.6 2.4}
set model_dir $build_dir/views_$role
file delete -force $model_dir
file mkdir $model_dir
set models {}
set points {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $clock_slew [get_ports clk]
    set_input_transition $data_slew [all_inputs -no_clocks]
    set model $model_dir/${top}_${role}_${clock_slew}_$data_slew.lib
    write_timing_model -library_name ${top}_$role -cell_name $top $model
    lappend models $clock_slew $data_slew $model
    lappend points [list $clock_slew $data_slew]
  }
}
file copy -force $model_dir/${top}_${role}_0.0_0.0.lib $build_dir/${top}_$role.underated.lib
puts "\[flow\] wrote [llength $points] views at $corner from $::env(VIEW_DB)"

# write the mean clock latency of the block's registers
# The top clocks each hardened block early by this amount. It is measured
# after the views, because write_timing_model gave clock-to-output arcs 90 ps
# too long at slow once the latencies had been read.
set_input_transition 0.0 [all_inputs]
set latency [format %.3f [mean_clock_arrival clk]]
set stream [open $build_dir/${top}_$role.latency w]
puts $stream $latency
close $stream
puts "\[flow\] mean clk latency $latency ns at $corner"

# add the block's derates to the check arcs and merge the views
source flow/lib/view_derates.tcl
write_derate_offsets $build_dir/${top}_$role.derates.tsv [get_ports clk] $points
puts [exec python3 scripts/view_liberty.py --offsets $build_dir/${top}_$role.derates.tsv \
  --output $build_dir/${top}_$role.lib {*}$models]
