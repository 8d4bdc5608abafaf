# Tile synthesis, flow settings

# read the design
read_liberty -overwrite -setattr liberty_cell -lib /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_slang -D SYNTHESIS --ignore-assertions --top stap_tile rtl/stap_pkg.sv rtl/stap_sched_pkg.sv rtl/stap_rot_pkg.sv rtl/clk_gate.sv rtl/regfile_3r2w.sv rtl/rot_hist.sv rtl/rot_unit.sv rtl/tile_sched.sv rtl/stap_tile.sv

# synthesize as the flow does
setattr -unset init
hierarchy -check -top stap_tile
setattr -set keep 1 t:sg13g2_*
synth -flatten -top stap_tile -run :fine
synth -top stap_tile -run fine:
opt -purge
splitnets
rename -wire t:*DFF*

# map at the slow corner, ABC at the clock period
dfflibmap -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -script /opt/orfs/flow/scripts/abc_area.script -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2 -constr build/rotation/abc.constr -D 8680
opt_clean -purge

# write the cell count and netlist
tee -o build/rotation/stap_tile_flow_stat.txt stat -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
write_verilog -noattr build/rotation/stap_tile_flow_netlist.v
