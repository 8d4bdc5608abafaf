`verilator_config
// Rotation lint waivers

// Each unit uses a few of the design-wide sizes in stap_pkg.
lint_off -rule UNUSEDPARAM -file "*stap_pkg.sv"

// The clock-gate model is named after the cell it replaces.
lint_off -rule DECLFILENAME -file "*clk_gate_sim.sv"
