# Netlists of a level for LVS and for timing

source flow/lib/common.tcl
set out_dir $::env(HANDOFF_DIR)

read_db $build_dir/6_final.odb
puts "handoff netlist: read $build_dir/6_final.odb"

# find the fill, decap and tap masters
# The timing netlist leaves these out but keeps the antenna diodes, because
# the extracted SPEF holds each diode's pin as a node of its net. Without
# them sta warned 4,096 times on the top's SPEF and left 120 drivers partly
# annotated.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    dict incr used $name
  }
}
puts "handoff netlist: physical-only cells in $top: [expr {[dict size $used] ? $used : {none}}]"

write_verilog -include_pwr_gnd $out_dir/${top}_lvs.v
puts "handoff netlist: wrote $out_dir/${top}_lvs.v with every cell and the supplies"
write_verilog -remove_cells $physical $out_dir/$top.v
puts "handoff netlist: wrote $out_dir/$top.v without fill, decap and tap cells"
