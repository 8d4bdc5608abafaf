# Clock tree

source flow/lib/common.tcl
if {[file exists flow/$block/clock.tcl]} {
  source flow/$block/clock.tcl
}
open_stage 4_place
set_block_layers
estimate_parasitics -placement

# take the early sinks off the tree
# A block's clock.tcl may take macro clock pins off their clock here and give
# them a tree of their own in the repair session, so that they can be clocked
# early.
if {[info commands set_aside_early_sinks] ne ""} {
  set_aside_early_sinks
}

# build the tree
# The kit's fanout limit of 8 binds the clock nets too, so each leaf cluster
# drives at most eight sinks.
clock_tree_synthesis {*}$cts_args
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
save_stage 4_1_cts
report_clock_arrivals cts_tree
