#!/bin/bash
# Four-state simulation of the top
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: run_xprop.sh [--line] [--fault m_det_last | s_axi_bresp] BUILD_DIR"
fail() { echo "xprop: FAIL, $*"; exit 1; }

# options
plusargs=""
time_limit=120
fault=""
while [ $# -gt 1 ]; do
  case "$1" in
    --line) plusargs=+line; time_limit=900; shift ;;
    --fault) fault=$2; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
[ $# -eq 1 ] || fail "$usage"
build=$1

# tools and kit models
for tool in python3 perl yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for file in $models design.json tests/xprop/xprop_tb.sv tests/xprop/convert.tcl; do
  [ -f $file ] || fail "$file not found"
done

# RTL files of the design description, unless XPROP_RTL names others
rtl=${XPROP_RTL:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
for file in $rtl; do
  [ -f $file ] || fail "$file not found"
done
mkdir -p $build
rm -f $build/stap.v $build/xprop.vvp $build/xprop.log

# plant the fault in a copy of one module
# The copy loses the reset branch of one control flop and takes the place of
# the module in the file list.
case "$fault" in
  "") ;;
  m_det_last)
    module=det_out
    pattern='if \(!rst_n\) begin\n\s*m_det_last <= 1.b0;\n\s*end else if'
    ;;
  s_axi_bresp)
    module=axi_regs
    pattern='if \(!axi_rst_n\) begin\n\s*s_axi_bresp <= OKAY;\n\s*end else if'
    ;;
  *) fail "unknown fault $fault" ;;
esac
if [ -n "$fault" ]; then
  copy=$build/$module.sv
  perl -0pe "s/$pattern/if/" rtl/$module.sv > $copy
  cmp -s rtl/$module.sv $copy && fail "reset of $fault not found in rtl/$module.sv"
  echo "xprop: fault $fault, reset removed in $copy"
  rtl=$(echo " $rtl " | sed "s| rtl/$module.sv | $copy |")
  [[ " $rtl " == *" $copy "* ]] || fail "rtl/$module.sv is not in the file list"
fi

# convert the RTL to plain Verilog
echo "xprop: converting the RTL with Yosys, log in $build/convert.log"
XPROP_RTL="$rtl" XPROP_NETLIST=$build/stap.v yosys -q -l $build/convert.log -c tests/xprop/convert.tcl \
  || fail "Yosys stopped, see $build/convert.log"
if grep -qE "^\s*(initial\b|reg\b.*=)" $build/stap.v; then
  fail "$build/stap.v has initial values"
fi

# compile with the kit models
# FUNCTIONAL selects the SRAM models without timing checks. The cell models
# raise a 'sorry' on each ifnone path, which only concerns their timing, so
# those lines are kept to the log.
echo "xprop: compiling with Icarus, log in $build/iverilog.log"
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $build/xprop.vvp tests/xprop/xprop_tb.sv $build/stap.v $models \
  > $build/iverilog.log 2>&1 || { grep -v ifnone $build/iverilog.log | head -20; fail "Icarus stopped"; }

# simulate
echo "xprop: simulating ${plusargs:+with $plusargs }for at most $time_limit s, log in $build/xprop.log"
timeout $time_limit vvp -n $build/xprop.vvp $plusargs | tee $build/xprop.log || fail "vvp stopped or timed out"
result=$(grep "^xprop: \(PASS\|FAIL\)" $build/xprop.log | tail -1)

# judge the run
if [ -z "$fault" ]; then
  case "$result" in
    "xprop: PASS"*) exit 0 ;;
    "") fail "no result line in $build/xprop.log" ;;
    *) exit 1 ;;
  esac
fi
case "$result" in
  "xprop: FAIL"*" $fault["*|"xprop: FAIL"*" $fault unknown"*)
    echo "xprop: fault $fault caught"
    ;;
  *)
    fail "fault $fault not caught"
    ;;
esac
