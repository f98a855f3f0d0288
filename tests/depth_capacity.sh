#!/usr/bin/env bash
# Drain rate and free SQ entries of the workloads by queue depth
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments go to make, for example BENCH_DIR=build/bench
source tests/bench_case.sh

# Depths to build, in the specification's range of 32 to 72, and the windows that each run reports
depths=${DEPTHS:-32 36 44 64 72}
runs="workload_forward workload"
declare -A windows_expected=([workload_forward]=3 [workload]=1)
failed=0
missed=""
holding=""
table=""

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

  # Build and run both workloads; a failed run is judged below by its windows
  for run in $runs; do
    rm -f "$bench_dir/depth$depth/logs/test=$run.log"
  done
  echo "depth_capacity: depth $depth, building and running +test=workload_forward and +test=workload"
  start=$(date +%s)
  make --no-print-directory sim-depth-one DEPTH="$depth" DEPTH_RUNS="test=workload_forward test=workload" "$@"
  echo "depth_capacity: depth $depth took $(( $(date +%s) - start )) s"

  short=0
  for run in $runs; do
    log=$bench_dir/depth$depth/logs/test=$run.log
    if [[ ! -f $log ]]; then
      echo "depth_capacity: FAIL, depth $depth gave no log at $log"
      exit 1
    fi

    # Read the windows: label, drains, window length and mean free SQ count
    windows=$(sed -n 's/^'"$run"' \(.*\) drains \([0-9]*\) window \([0-9]*\) searches .* mean free SQ \([0-9.]*\)$/\1|\2|\3|\4/p' "$log")
    count=$(grep -c '|' <<< "$windows")
    if [[ $count -ne ${windows_expected[$run]} ]]; then
      echo "depth_capacity: FAIL, depth $depth +test=$run reported $count of its ${windows_expected[$run]} windows in $log"
      exit 1
    fi

    # Hold each window to one drain a cycle
    while IFS='|' read -r label drains cycles free; do
      if [[ -z $drains || -z $cycles || -z $free ]]; then
        echo "depth_capacity: FAIL, depth $depth +test=$run has a window line that does not parse in $log"
        exit 1
      fi
      verdict="holds"
      if (( drains < cycles )); then
        verdict="short by $(( cycles - drains ))"
        short=1
        missed="$missed $depth"
        failed=1
      fi
      line=$(printf "%5d  %-16s  %-20s  %6d  %6d  %8s  %s" "$depth" "$run" "$label" "$drains" "$cycles" "$free" "$verdict")
      echo "depth_capacity: $line"
      table="$table$line"$'\n'
    done <<< "$windows"
  done
  (( short == 0 )) && holding="$holding $depth"
done

# Table of every window
echo "depth_capacity: depth  run               window                drains  cycles  free SQ   rate"
printf "%s" "$table" | sed 's/^/depth_capacity: /'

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
echo "depth_capacity: PASS, every window of both workloads drains one store a cycle at every depth"
