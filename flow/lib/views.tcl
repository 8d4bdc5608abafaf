# Timing view of a hardened block

source flow/lib/common.tcl
set corner $::env(VIEW_CORNER)
set role [lindex [split $corner _] 0]

# read one corner only
# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold misses at the top.
read_libraries [list $corner]
read_db $::env(VIEW_DB)
read_constraints timing_model
estimate_parasitics -placement

write_timing_model -library_name ${top}_$role -cell_name $top $build_dir/${top}_$role.lib
puts "\[flow\] wrote $build_dir/${top}_$role.lib at $corner from $::env(VIEW_DB)"
