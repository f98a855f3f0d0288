#!/usr/bin/env bash
# Drain rate of the forwarding workload by queue depth
set -uo pipefail
cd "$(dirname "$0")/.."

# Depths to build, in the specification's range of 32 to 72
depths=${DEPTHS:-32 36 40 44}
bench_dir=build/bench
run=test=workload_forward
failed=0
missed=""
holding=""

for depth in $depths; do
  if (( depth < 32 || depth > 72 || depth % 4 != 0 )); then
    echo "depth_capacity: FAIL, depth $depth is not a depth of the specification (32 to 72 in steps of four)"
    exit 1
  fi

  # Copy the top with another default depth, since the bench may not override the parameter
  copy=$bench_dir/depth$depth/treehopper_sq.sv
  mkdir -p "$(dirname "$copy")"
  sed 's/^\( *parameter *int *QUEUE_DEPTH *= *\)[0-9]*/\1'"$depth"'/' rtl/treehopper_sq.sv > "$copy"
  if ! grep -q "QUEUE_DEPTH *= *$depth" "$copy"; then
    echo "depth_capacity: FAIL, no QUEUE_DEPTH default to change in rtl/treehopper_sq.sv"
    exit 1
  fi

  # Build and run the forwarding workload; a failed run is judged below by its windows
  log=$bench_dir/depth$depth/logs/$run.log
  rm -f "$log"
  echo "depth_capacity: depth $depth, building and running +$run"
  start=$(date +%s)
  make --no-print-directory sim-depth-one DEPTH="$depth" DEPTH_RUNS="$run"
  echo "depth_capacity: depth $depth took $(( $(date +%s) - start )) s"
  if [[ ! -f $log ]]; then
    echo "depth_capacity: FAIL, depth $depth gave no log at $log"
    exit 1
  fi

  # Read the three windows: label, drains and window length
  windows=$(sed -n 's/^workload_forward \(.*\) drains \([0-9]*\) window \([0-9]*\) searches .*/\1|\2|\3/p' "$log")
  count=$(grep -c '|' <<< "$windows")
  if [[ $count -ne 3 ]]; then
    echo "depth_capacity: FAIL, depth $depth reported $count of the three windows in $log"
    exit 1
  fi

  # Hold each window to one drain a cycle
  short=0
  while IFS='|' read -r label drains cycles; do
    if (( drains < cycles )); then
      verdict="short by $(( cycles - drains ))"
      short=1
      missed="$missed $depth"
      failed=1
      echo "depth_capacity: depth $depth, window \"$label\": $drains stores drained in $cycles cycles, $verdict"
    else
      echo "depth_capacity: depth $depth, window \"$label\": $drains stores drained in $cycles cycles"
    fi
  done <<< "$windows"
  (( short == 0 )) && holding="$holding $depth"
done

# Least depth from which every depth run holds the rate
least=none
for depth in $(tr ' ' '\n' <<< "$depths" | sort -n); do
  if [[ " $missed " == *" $depth "* ]]; then
    least=none
  elif [[ $least == none ]]; then
    least=$depth
  fi
done
echo "depth_capacity: depths holding one drain a cycle in every window:${holding:- none}"
echo "depth_capacity: least depth holding the rate: $least"

if (( failed )); then
  short_depths=$(tr ' ' '\n' <<< "$missed" | sed '/^$/d' | sort -un | paste -sd ' ')
  echo "depth_capacity: FAIL, one store a cycle is missed at depth $short_depths, inside the specification's range of 32 to 72"
  exit 1
fi
echo "depth_capacity: PASS, every depth run drains one store a cycle in every window"
