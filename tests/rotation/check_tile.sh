#!/bin/sh
# Rotation tile check
set -e

# run from the repository root
mkdir -p build/rotation

# lint every rotation top
cd rtl
for top in stap_tile boundary sched_ctrl train_seq r_drain; do
  echo "lint $top"
  verilator --lint-only -Wall ../tests/rotation/lint.vlt stap_pkg.sv stap_sched_pkg.sv \
    stap_rot_pkg.sv clk_gate.sv regfile_3r2w.sv rot_hist.sv rot_unit.sv tile_sched.sv \
    stap_tile.sv bnd_sched.sv boundary.sv sched_ctrl.sv train_fsm.sv train_seq.sv \
    drain_seq.sv r_drain.sv ../tests/rotation/clk_gate_sim.sv --top-module $top
  echo "lint $top: clean"
done
cd ..

# synthesize with generic mapping at the typical corner
echo "synthesis, typical corner"
yosys -q -l build/rotation/synth_tile.log tests/rotation/synth_tile.ys
grep -E " cells$|dfrbpq|slgcp" build/rotation/stap_tile_stat.txt

# synthesize as the flow does, then estimate timing
echo "synthesis, flow settings"
printf "set_driving_cell sg13g2_buf_4\nset_load 6.0\n" > build/rotation/abc.constr
yosys -q -l build/rotation/synth_tile_flow.log tests/rotation/synth_tile_flow.ys
grep -E " cells$" build/rotation/stap_tile_flow_stat.txt
echo "timing, slow corner"
NETLIST=build/rotation/stap_tile_flow_netlist.v sta -no_splash -exit tests/rotation/sta_tile.tcl \
  > build/rotation/sta_tile_flow.txt 2>&1
grep -E "^wns|^tns" build/rotation/sta_tile_flow.txt
