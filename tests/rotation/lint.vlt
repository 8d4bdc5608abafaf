`verilator_config
// stap_pkg holds the sizes of the whole design; a tile uses a few of them
lint_off -rule UNUSEDPARAM -file "*stap_pkg.sv"
// the harness's clock-gate stand-in is named after the cell it replaces
lint_off -rule DECLFILENAME -file "*clk_gate_sim.sv"
