#!/bin/sh
# Build and run the front end testbench
set -e
cd "$(dirname "$0")/../.."
out=build/front/front_tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
echo "building front_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module front_tb -Mdir $out -Irtl \
  rtl/stap_pkg.sv rtl/line_fsm.sv rtl/echo_in.sv rtl/slot_ctrl.sv rtl/feeder.sv \
  rtl/det_out.sv rtl/perf.sv rtl/sram_512x64.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tests/units/front_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
echo "running front_tb"
$out/Vfront_tb | tee $out/run.log
grep -qE "^[0-9]+ passed, 0 failed$" $out/run.log
