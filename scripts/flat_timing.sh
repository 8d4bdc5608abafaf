#!/usr/bin/env bash
# Flat timing run of one mode and corner

set -u

usage() {
  echo "usage: $0 [--design NAME] [--sdc FILE] [--tiles 'INSTANCE ...'] [--work DIR] [--threads N] [--timeout S]" >&2
  echo "       TOP_OUT TILE_OUT|none MODE CORNER" >&2
  exit 2
}

design=stap
sdc=""
tiles='g_tile[0].u_tile g_tile[1].u_tile g_tile[2].u_tile g_tile[3].u_tile'
work=build/flat_timing
threads=4
timeout_s=1800
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --tiles) tiles=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 4 ] || usage
top_out=$1
tile_out=$2
mode=$3
corner=$4
sdc=${sdc:-constraints/${design}_$mode.sdc}
label="flat_timing $mode $corner"

# time the top alone
if [ "$tile_out" = none ]; then
  tiles=""
fi

run_dir=$work/$mode/$corner
mkdir -p "$run_dir"
log=$run_dir/sta.log
rm -f "$run_dir/report.txt" "$run_dir/unannotated.txt" "$run_dir/verdict.txt"

# keep the verdict line beside the report
finish() {
  echo "$2"
  echo "$2" > "$run_dir/verdict.txt"
  exit "$1"
}

if ! command -v sta > /dev/null; then
  finish 2 "$label: ERROR sta is not on PATH"
fi

# run sta, showing its progress and errors
echo "flat_timing: $design in $mode at $corner, top $top_out, tile $tile_out, log $log"
: > "$log"
FLAT_DESIGN=$design FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top_out FLAT_TILE=$tile_out \
FLAT_TILES=$tiles FLAT_SDC=$sdc FLAT_RUN_DIR=$run_dir \
  timeout "$timeout_s" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1 &
sta_pid=$!
tail -n +1 --pid=$sta_pid -f "$log" | grep --line-buffered -E '^(flat_timing|Error)'
wait $sta_pid
status=$?

# Trust a verdict only when the exit status agrees with it, since sta also
# exits with 1 on a Tcl error.
line=$(grep -E "^$label: (PASS|FAIL|ERROR)" "$log" | tail -n 1)
case "$(echo "$line" | awk '{print $4}'):$status" in
  PASS:0|FAIL:1|ERROR:2) echo "$line" > "$run_dir/verdict.txt"; exit "$status" ;;
esac
if [ "$status" -eq 124 ]; then
  finish 2 "$label: ERROR timed out after $timeout_s s, see $log"
fi
finish 2 "$label: ERROR sta ended with status $status and no verdict, see $log"
