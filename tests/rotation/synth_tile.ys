# Tile synthesis, typical corner

# read the design
read_liberty -lib /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_slang -D SYNTHESIS rtl/stap_pkg.sv rtl/stap_sched_pkg.sv rtl/stap_rot_pkg.sv rtl/clk_gate.sv rtl/regfile_3r2w.sv rtl/rot_hist.sv rtl/rot_unit.sv rtl/tile_sched.sv rtl/stap_tile.sv --top stap_tile

# synthesize and map
synth -top stap_tile
tee -o build/rotation/stap_tile_generic_stat.txt stat
dfflibmap -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
abc -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
opt_clean

# write the cell count and netlist
tee -o build/rotation/stap_tile_stat.txt stat -liberty /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
write_verilog -noattr build/rotation/stap_tile_netlist.v
