#!/usr/bin/env bash
# Flat timing of both levels with their fill as grounded metal
#
# The flat timing script reads each level's netlist and SPEF from a folder
# laid out as sign-off's output. This builds such folders from sign-off's
# netlists and the SPEF files of the fill timing, and runs it in both modes
# at the given corners.

set -u

usage() {
  echo "usage: $0 [--work DIR] [--threads N] CORNER ..." >&2
  exit 2
}

work=build/fill_timing
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || usage
flat=$work/flat
rm -rf "$flat"
mkdir -p "$flat"

# lay out each level's folder
for level in stap stap_tile; do
  mkdir -p "$flat/$level/layout" "$flat/$level/parasitics"
  netlist=build/signoff/$level/layout/final.v
  if [ ! -s "$netlist" ]; then
    echo "fill_timing flat: ERROR missing $netlist" | tee "$flat/verdicts.txt"
    exit 2
  fi
  ln -s "$(realpath "$netlist")" "$flat/$level/layout/final.v"
  for corner in "$@"; do
    spef=$work/$level/grounded/$corner.spef
    if [ ! -s "$spef" ]; then
      echo "fill_timing flat: ERROR missing $spef" | tee "$flat/verdicts.txt"
      exit 2
    fi
    ln -s "$(realpath "$spef")" "$flat/$level/parasitics/$corner.spef"
  done
done

# time every mode and corner
worst=0
: > "$flat/verdicts.txt"
for mode in func shift; do
  for corner in "$@"; do
    scripts/flat_timing.sh --work "$flat/timing" --threads "$threads" "$flat/stap" "$flat/stap_tile" "$mode" "$corner"
    status=$?
    if [ $status -gt $worst ]; then worst=$status; fi
    if [ -s "$flat/timing/$mode/$corner/verdict.txt" ]; then
      sed 's/^flat_timing/fill_timing flat/' "$flat/timing/$mode/$corner/verdict.txt" >> "$flat/verdicts.txt"
    else
      echo "fill_timing flat $mode $corner: ERROR no verdict" >> "$flat/verdicts.txt"
      worst=2
    fi
  done
done
exit $worst
