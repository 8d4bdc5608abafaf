# Global placement and scan stitching

source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/ties.tcl

# take the block's own stitching
# A block whose chains need more than a split by location (chains through
# hardened blocks, one chain set for each clock) replaces stitch_scan_chains
# in its scan.tcl.
if {[file exists flow/$block/scan.tcl]} {
  source flow/$block/scan.tcl
}
open_stage 3_pdn

# place
global_placement -density $place_density -timing_driven

# stitch the chains and share the ties by location
stitch_scan_chains
share_ties

save_stage 4_1_gpl
estimate_parasitics -placement
report_stage global_place
