# Plain Verilog of the top for Icarus

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(XPROP_NETLIST)

# read the kit cells as black boxes
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib

# read the RTL
yosys read_slang -D SYNTHESIS --ignore-assertions --top stap {*}$::env(XPROP_RTL)
yosys hierarchy -check -top stap

# drop the initial values of checker flops
# Only the flops behind the assertions carry one, and they must start at X
# like every other register.
yosys setattr -unset init

# processes to multiplexers and flops
# Case statements become $pmux cells, which write_verilog prints as casez
# functions that take the default branch on an unknown select. pmuxtree
# turns them into ?: trees, which give X there as gates would.
yosys proc
yosys pmuxtree
yosys bwmuxmap
yosys tee -o [file dirname $netlist]/stap_stat.txt stat

yosys write_verilog -noattr $netlist
