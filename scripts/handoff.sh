#!/usr/bin/env bash
# Hand-off views of the top

set -uo pipefail

usage() {
  echo "usage: $0 [--run NAME] [--threads N] [--logs DIR] OUT_DIR" >&2
  exit 2
}

run=unnamed
threads=4
logs=build/handoff_logs
while [ $# -gt 0 ]; do
  case $1 in
    --run) run=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --logs) logs=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || usage
out=$1
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
start=$(date +%s)

fail() {
  echo "handoff: FAILED: $1"
  exit 1
}

# check the inputs
inputs="build/stap/6_final.gds build/stap/6_final.def build/stap/6_final.odb build/stap_tile/6_final.odb
  build/stap_tile/stap_tile_slow.lib build/stap_tile/stap_tile_typ.lib build/stap_tile/stap_tile_fast.lib
  constraints/stap_func.sdc constraints/stap_shift.sdc"
for corner in $corners; do
  inputs="$inputs build/stap/6_final.$corner.spef build/stap_tile/6_final.$corner.spef"
done
for file in $inputs; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
echo "handoff: run $run, views of build/stap into $out, logs in $logs"

rm -rf "$out" "$logs"
mkdir -p "$out" "$logs"
export HANDOFF_DIR=$out HANDOFF_LOGS=$logs

# run one session, show its progress and count its warnings
session() {
  local name=$1
  shift
  local log=$logs/$name.log
  "$@" 2>&1 | tee "$log" | grep --line-buffered '^handoff'
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    tail -n 15 "$log"
    fail "$name ended with status $status, see $log"
  fi
  if grep -qiE '^(\[error|error)' "$log"; then
    fail "$name printed an error, see $log"
  fi
  local warnings
  warnings=$(grep -ciE '^(\[warning|warning)' "$log")
  if [ "$warnings" -gt 0 ]; then
    grep -iE -m 5 '^(\[warning|warning)' "$log"
    fail "$warnings warnings in $log"
  fi
}
openroad_session() {
  session "$1" env BLOCK="$2" openroad -no_init -no_splash -threads "$threads" -exit "$3"
}

# copy the GDS that sign-off reads, and check that it holds every macro
echo "handoff: [1/7] GDS"
cp build/stap/6_final.gds "$out/stap.gds"
session gds python3 scripts/handoff_gds.py "$out/stap.gds" build/stap/6_final.def

echo "handoff: [2/7] LEF"
openroad_session lef stap scripts/handoff_lef.tcl

echo "handoff: [3/7] netlists"
openroad_session netlist_stap_tile stap_tile scripts/handoff_netlist.tcl
openroad_session netlist_stap stap scripts/handoff_netlist.tcl

echo "handoff: [4/7] SPEF"
for block in stap stap_tile; do
  for corner in $corners; do
    cp "build/$block/6_final.$corner.spef" "$out/$block.$corner.spef"
    echo "handoff: copied build/$block/6_final.$corner.spef"
  done
done

# write each mode's SDC and time it against the project's on the hand-off netlist
echo "handoff: [5/7] SDC"
for mode in $modes; do
  for corner in $corners; do
    export HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
    openroad_session "sdc_${mode}_$corner" stap scripts/handoff_sdc.tcl
    session "sdc_check_${mode}_$corner" sta -no_init -no_splash -threads "$threads" -exit scripts/handoff_sdc_check.tcl
  done
done

# write the Liberty view of each mode at the slews that the SDC step measured,
# then derate its checks and correct it for the lumped pins
echo "handoff: [6/7] Liberty"
for mode in $modes; do
  for corner in $corners; do
    export HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
    view=stap_${mode}_${corner%%_*}
    openroad_session "liberty_${mode}_$corner" stap scripts/handoff_liberty.tcl
    session "pins_${mode}_$corner" python3 scripts/handoff_pin_delays.py --lef "$out/stap.lef" \
      --lib "$logs/$view.underated.lib" --corner "$corner" --sdc "$out/$view.sdc" --work "$logs/pins_${mode}_$corner" --out "$logs/$view.pins.tsv"
    session "view_${mode}_$corner" python3 scripts/view_liberty.py --offsets "$logs/$view.derates.tsv" \
      --loads "$logs/$view.loads.tsv" --pins "$logs/$view.pins.tsv" --output "$out/$view.lib" "$logs/$view.underated.lib"
  done
done

echo "handoff: [7/7] manifest"
expected="stap.gds stap.lef stap.v stap_lvs.v stap_tile.v stap_tile_lvs.v"
for corner in $corners; do
  role=${corner%%_*}
  expected="$expected stap.$corner.spef stap_tile.$corner.spef"
  for mode in $modes; do
    expected="$expected stap_${mode}_$role.sdc stap_${mode}_$role.lib"
  done
done
session manifest python3 scripts/handoff_manifest.py "$out" --run "$run" --expect $expected

echo "handoff: done in $(( $(date +%s) - start )) s, $out/manifest.tsv"
