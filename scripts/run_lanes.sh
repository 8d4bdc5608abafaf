#!/usr/bin/env bash
# Steps in parallel lanes
set -u

# name, log folder, every step in its numbered order, then "THREADS STEP ..." for each lane
name=$1
logs=$2
read -r -a steps <<< "$3"
shift 3
total=${#steps[@]}
make_command=${MAKE:-make}

rm -rf "$logs"
mkdir -p "$logs"

# number every step by its place in the whole list
declare -A number
for index in "${!steps[@]}"; do
  number[${steps[$index]}]=$((index + 1))
done

# refuse a lane list that leaves out a step or names one twice
listed=()
for lane in "$@"; do
  read -r -a words <<< "$lane"
  listed+=("${words[@]:1}")
done
if [ "$(printf '%s\n' "${listed[@]}" | sort)" != "$(printf '%s\n' "${steps[@]}" | sort)" ]; then
  echo "$name: the lanes hold [${listed[*]}], not each of [${steps[*]}] once" >&2
  exit 2
fi

# Each output line goes to the step's log and, tagged with the step, to the
# terminal, so that the lanes can share it line by line.
run_lane() {
  local threads=$1
  shift
  local step start result
  for step in "$@"; do
    start=$(date +%s)
    echo "$name: [${number[$step]}/$total] $step, THREADS=$threads, log $logs/$step.log"
    $make_command --no-print-directory "$step" THREADS="$threads" 2>&1 | tee "$logs/$step.log" | sed -u "s/^/$step| /"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
      result=passed
    else
      result=FAILED
      echo "${number[$step]} $step" >> "$logs/failed"
    fi
    echo "$name: [${number[$step]}/$total] $step $result in $(( $(date +%s) - start )) s"
  done
}

# Each lane runs its steps in order, each even when an earlier one fails.
start=$(date +%s)
for lane in "$@"; do
  read -r -a words <<< "$lane"
  run_lane "${words[@]}" &
done
wait

# count the failed steps in their numbered order
failed=""
if [ -f "$logs/failed" ]; then
  failed=$(sort -n "$logs/failed" | cut -d' ' -f2 | tr '\n' ' ')
fi
count=$(echo $failed | wc -w)
echo "$name: $((total - count)) of $total steps passed${failed:+, failed: ${failed% }}, $(( $(date +%s) - start )) s"
[ -z "$failed" ]
