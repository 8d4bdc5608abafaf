# Abstract of a hardened block

source flow/lib/common.tcl
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
puts "\[flow\] wrote $build_dir/$top.lef from $::env(VIEW_DB)"
