# Early sinks and repair after the clock tree

source flow/lib/common.tcl
if {[file exists flow/$block/clock.tcl]} {
  source flow/$block/clock.tcl
}
open_stage 4_1_cts
set_block_layers
estimate_parasitics -placement

# drive the early sinks
# The tree builder can't run twice in one session, so the early sinks get
# their trees here.
if {[info commands drive_early_sinks] ne ""} {
  drive_early_sinks
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_clock_arrivals cts_pre_repair

# repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
detailed_placement
optimize_mirroring
check_legal_placement

# check and save
estimate_parasitics -placement
check_supplies
check_timing_setup
save_stage 4_cts
report_clock_arrivals cts
report_stage cts
