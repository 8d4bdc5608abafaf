#!/bin/sh
# Build and run the register testbench
set -e
cd "$(dirname "$0")/../.."
out=build/front/regs_tb
mkdir -p $out
echo "building regs_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module regs_tb -Mdir $out -Irtl \
  rtl/stap_pkg.sv rtl/axi_write_fsm.sv rtl/axi_read_fsm.sv rtl/axi_regs.sv \
  rtl/cfg_shadow.sv rtl/perf.sv \
  tests/units/regs_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
echo "running regs_tb"
$out/Vregs_tb | tee $out/run.log
grep -qE "^[0-9]+ passed, 0 failed$" $out/run.log
