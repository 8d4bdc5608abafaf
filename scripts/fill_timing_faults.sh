#!/usr/bin/env bash
# The fill timing check on broken inputs
#
# Needs a finished fill timing run of the level (its report of the worst
# paths with the fill). Each case must end with the status and message named.

set -u

usage() {
  echo "usage: $0 [--work DIR] [--threads N] LEVEL FILL_RUN" >&2
  exit 2
}

work=build/fill_timing/faults
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
level=$1
run=$2
signoff=build/signoff/$level
paths=$run/grounded/func_slow_1p08V_125C.paths.txt
for file in "$paths" "$signoff/timing/func/slow_1p08V_125C/sta.tsv" "build/$level/6_final.odb"; do
  if [ ! -s "$file" ]; then
    echo "fill_timing faults: missing $file"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect a status and a message from one run of the check
expect() {
  local fault=$1 want_status=$2 want_message=$3
  shift 3
  echo "fill_timing faults: $fault"
  python3 scripts/fill_timing.py --level "$level" --db "build/$level/6_final.odb" --work "$work/$fault" \
    --modes func --corners slow --threads "$threads" "$@" > "$work/$fault.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -m1 "^fill_timing $level: " "$work/$fault.log")
  if [ "$status" -eq "$want_status" ] && echo "$verdict" | grep -qE "$want_message"; then
    echo "  as expected: status $status, $verdict"
    passed=$((passed + 1))
  else
    echo "  NOT as expected (want status $want_status and /$want_message/): status $status, $verdict"
    failed=$((failed + 1))
  fi
}

# a copy of sign-off's folder with its func slow table changed by a command
fake_signoff() {
  local name=$1 edit=$2
  local fake=$work/signoff_$name
  mkdir -p "$fake/timing/func/slow_1p08V_125C"
  ln -s "$(realpath "$signoff/parasitics")" "$fake/parasitics"
  eval "$edit" < "$signoff/timing/func/slow_1p08V_125C/sta.tsv" > "$fake/timing/func/slow_1p08V_125C/sta.tsv"
  echo "$fake"
}

# grounded metal at minimum spacing along every net of the worst setup path
nets=$(python3 -c "
import sys
sys.path.insert(0, 'scripts')
from fill_timing import path_nets
print(' '.join(path_nets('$paths')))")
if [ -z "$nets" ]; then
  echo "fill_timing faults: no net in $paths"
  exit 2
fi
expect fill_beside_worst_path 1 "FAIL worst setup -" --signoff "$signoff" --fault-nets $nets

# sign-off's table missing
expect no_signoff_table 2 "ERROR missing .*nothing" --signoff "$work/nothing"

# a line of sign-off's table that cannot be read
bad=$(fake_signoff unparsed "sed '0,/^slack\t/s/^slack\t/slack\tbroken\t/'")
expect unparsed_signoff_line 2 "ERROR .*unparsed slack line" --signoff "$bad"

# sign-off's slack of one endpoint 5 ps better than the timing here
off=$(fake_signoff shifted "awk -F'\t' 'BEGIN { OFS = FS } \$1 == \"slack\" && !done { \$5 = sprintf(\"%.6f\", \$5 + 0.005); done = 1 } { print }'")
expect baseline_differs 2 "ERROR timing of the fill as it is differs from sign-off" --signoff "$off" --baseline

echo "fill_timing faults: $passed of $((passed + failed)) cases as expected"
[ "$failed" -eq 0 ]
