# Global placement and scan stitching

source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/ties.tcl

# take the block's own stitching
# A block whose chains need more than a split by location (chains through
# hardened blocks, one chain set for each clock) defines its procedure in its
# scan.tcl and names it in scan_stitch.
if {[file exists flow/$block/scan.tcl]} {
  source flow/$block/scan.tcl
}
if {![info exists scan_stitch]} {
  set scan_stitch stitch_scan_chains
}
if {[info commands $scan_stitch] eq ""} {
  error "no scan stitching procedure $scan_stitch for $block"
}
open_stage 3_pdn

# place
global_placement -density $place_density -timing_driven

# stitch the chains and share the ties by location
puts "\[flow\] stitching with $scan_stitch"
$scan_stitch
share_ties

save_stage 4_1_gpl
estimate_parasitics -placement
report_stage global_place
