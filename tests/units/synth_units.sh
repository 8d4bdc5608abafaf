#!/bin/sh
# Synthesize every front end unit and print its cell count
set -e
cd "$(dirname "$0")/../.."
out=build/front/synth
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p $out
failed=0
for unit in echo_in slot_ctrl cfg_shadow feeder axi_regs perf det_out; do
  echo "synthesizing $unit"
  if yosys -l $out/$unit.log -q -p "
    read_liberty -lib $lib
    read_slang rtl/stap_pkg.sv rtl/line_fsm.sv rtl/axi_write_fsm.sv rtl/axi_read_fsm.sv rtl/$unit.sv --top $unit
    synth -top $unit -flatten
    dfflibmap -liberty $lib
    abc -liberty $lib
    opt_clean
    check -assert
    tee -o $out/$unit.stat stat -liberty $lib
  " > /dev/null; then
    cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' $out/$unit.stat | awk '{print $1}')
    flops=$(grep -E 'sg13g2_(dfrbp|sdfrbp|dfrbpq)' $out/$unit.stat | awk '{s += $1} END {print s + 0}')
    area=$(grep 'Chip area' $out/$unit.stat | awk '{print $NF}')
    latches=$(grep -cE 'sg13g2_dl' $out/$unit.stat || true)
    [ -n "$cells" ] || { echo "  $unit: no cell count"; failed=1; }
    echo "  $unit: $cells cells, $flops flip-flops, area $area um2, latch types $latches"
    [ "$latches" = "0" ] || failed=1
  else
    echo "  $unit: synthesis failed, see $out/$unit.log"
    failed=1
  fi
done
exit $failed
