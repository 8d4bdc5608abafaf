#!/usr/bin/env bash
# Flat timing on broken inputs

set -u

usage() {
  echo "usage: $0 [--work DIR] [--threads N] TOP_OUT TILE_OUT MODE CORNER" >&2
  exit 2
}

work=build/flat_timing/faults
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 4 ] || usage
top_out=$1
tile_out=$2
mode=$3
corner=$4
sdc=constraints/stap_$mode.sdc
tiles='g_tile[0].u_tile g_tile[1].u_tile g_tile[2].u_tile g_tile[3].u_tile'

for file in "$tile_out/layout/final.v" "$tile_out/parasitics/$corner.spef" "$sdc"; do
  if [ ! -s "$file" ]; then
    echo "flat_timing faults: missing $file"
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect a status and a message from one run
expect() {
  local fault=$1 want_status=$2 want_message=$3
  shift 3
  echo "flat_timing faults: $fault"
  local start=$SECONDS
  scripts/flat_timing.sh --work "$work/$fault" --threads "$threads" "$@" > "$work/$fault.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/$fault.log")
  if [ "$status" -eq "$want_status" ] && echo "$verdict" | grep -qE "$want_message"; then
    echo "PASS  $fault: exit $status, '$verdict' ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $fault: exit $status, '$verdict', expected exit $want_status and '$want_message'"
    failed=$((failed + 1))
  fi
}

# tile without parasitics
mkdir -p "$work/inputs/no_spef/layout"
ln -s "$(realpath "$tile_out/layout/final.v")" "$work/inputs/no_spef/layout/final.v"
expect missing_spef 2 "ERROR missing or empty file .*no_spef/parasitics/$corner.spef" \
  "$top_out" "$work/inputs/no_spef" "$mode" "$corner"

# tile parasitics without one loaded net
mkdir -p "$work/inputs/removed_net/layout" "$work/inputs/removed_net/parasitics"
ln -s "$(realpath "$tile_out/layout/final.v")" "$work/inputs/removed_net/layout/final.v"
awk '
  /^\*D_NET / { inside = 1; block = $0 "\n"; next }
  inside {
    block = block $0 "\n"
    if ($0 ~ /^\*END/) {
      inside = 0
      if (!removed && block ~ /\n\*I [^ ]+ O/ && block ~ /\n\*I [^ ]+ I/) {
        removed = 1
        split(block, words, " ")
        print "flat_timing faults: removed net " words[2] > "/dev/stderr"
      } else {
        printf "%s", block
      }
    }
    next
  }
  { print }
' "$tile_out/parasitics/$corner.spef" > "$work/inputs/removed_net/parasitics/$corner.spef"
expect removed_net 2 "ERROR [1-9][0-9]* loaded drivers without parasitics" \
  "$top_out" "$work/inputs/removed_net" "$mode" "$corner"

# one tile named wrongly
expect wrong_instance 2 "ERROR tile instance g_tile\[4\].u_tile not found" \
  --tiles "${tiles/g_tile\[3\]/g_tile[4]}" "$top_out" "$tile_out" "$mode" "$corner"

# a port that does not exist
cp "$sdc" "$work/inputs/unmatched_name.sdc"
echo "set_input_delay 1.0 -clock clk [get_ports no_such_port]" >> "$work/inputs/unmatched_name.sdc"
expect unmatched_name 2 "ERROR 1 warnings while reading" \
  --sdc "$work/inputs/unmatched_name.sdc" "$top_out" "$tile_out" "$mode" "$corner"

# every boundary path cut
cp "$sdc" "$work/inputs/cut_boundary.sdc"
echo "set_false_path -through [get_pins {g_tile[*].u_tile/*}]" >> "$work/inputs/cut_boundary.sdc"
expect cut_boundary 2 "ERROR no constrained path across the boundary" \
  --sdc "$work/inputs/cut_boundary.sdc" "$top_out" "$tile_out" "$mode" "$corner"

# a timing miss, which is a result and no error
cp "$sdc" "$work/inputs/timing_miss.sdc"
echo "set_clock_uncertainty -setup 50.0 [all_clocks]" >> "$work/inputs/timing_miss.sdc"
expect timing_miss 1 "FAIL setup -" \
  --sdc "$work/inputs/timing_miss.sdc" "$top_out" "$tile_out" "$mode" "$corner"

echo "flat_timing faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
