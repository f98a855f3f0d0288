#!/usr/bin/env bash
# rn_ready check on blocks whose threshold is one entry off
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments go to make, for example BENCH_DIR=build/bench_cases
bench_dir=build/bench_cases
make_options=()
for argument in "$@"; do
  if [[ $argument == BENCH_DIR=* ]]; then bench_dir=${argument#BENCH_DIR=}; else make_options+=("$argument"); fi
done
work=$bench_dir/ready_threshold
line="localparam int ReadyFree = Slots;"
failed=0

# Build the bench on a copy of the RTL whose rn_ready asks for another number of free entries
build_copy() {
  local name=$1 threshold=$2
  local dir=$work/$name
  local files
  echo "ready_threshold: $name, rn_ready at $threshold free entries, RTL copy in $dir/rtl"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp -r rtl/. "$dir/rtl/"
  if ! grep -qF "$line" "$dir/rtl/sq_dispatch.sv"; then
    echo "ready_threshold: FAIL, the line '$line' is not in rtl/sq_dispatch.sv"
    exit 1
  fi
  sed -i "s/$line/localparam int ReadyFree = $threshold;/" "$dir/rtl/sq_dispatch.sv"
  if ! grep -qF "localparam int ReadyFree = $threshold;" "$dir/rtl/sq_dispatch.sv"; then
    echo "ready_threshold: FAIL, the threshold of the $name copy was not changed"
    exit 1
  fi

  # List the copy's files in the order of the bench's own RTL list
  files=$( { echo "$dir/rtl/sq_pkg.sv"; ls "$dir"/rtl/*.sv | grep -v '/sq_pkg\.sv$' | LC_ALL=C sort;
             ls "$dir"/rtl/macros/*.sv | LC_ALL=C sort; } | tr '\n' ' ')
  echo "ready_threshold: $name, building the bench in $dir"
  if ! make --no-print-directory sim-build BENCH_DIR="$dir" BENCH_RTL="$files" "${make_options[@]}" > "$dir/make.log" 2>&1; then
    tail -20 "$dir/make.log"
    echo "ready_threshold: FAIL, the bench of $name did not build"
    exit 1
  fi
}

# Run +test=full on a copy, which passes when the model's check named by fired fails the run. With
# alone set, every failure must be an rn_ready check, the model's own or a section's.
model_check="rn_ready is [01x], expected [01] with [0-9]* SQ and [0-9]* LQ entries not taken"
ready_check="rn_ready is [01x], expected [01]"
run_case() {
  local name=$1 options=$2 fired_check=$3 alone=$4
  local dir=$work/$name
  local log=$dir/full${options:+_guard_off}.log
  local status fired others
  echo "ready_threshold: $name, running +test=full $options, log in $log"
  timeout 300 "$dir/verilator/obj/tb" +test=full $options +period_ns=0.952 > "$log" 2>&1
  status=$?
  fired=$(grep "^BENCH FAIL cycle" "$log" | grep -c "$fired_check")
  others=$(grep "^BENCH FAIL cycle" "$log" | grep -vc "$ready_check")
  others=$((others + $(grep "Assertion failed" "$log" | grep -vc "finish_bench: testbench failed")))
  grep "^BENCH FAIL cycle" "$log" | grep "$fired_check" | head -2
  if [[ $alone -eq 1 ]]; then
    grep "^BENCH FAIL cycle" "$log" | grep -v "$ready_check" | head -3
    grep "Assertion failed" "$log" | grep -v "finish_bench: testbench failed" | head -2
    if [[ $status -ne 0 && $status -ne 124 && $fired -gt 0 && $others -eq 0 ]] && grep -q "^BENCH FAIL full" "$log"; then
      echo "ready_threshold: $name PASS, the model's rn_ready check failed the run $fired times, and no other check failed"
      return
    fi
  elif [[ $status -ne 0 && $status -ne 124 && $fired -gt 0 ]]; then
    echo "ready_threshold: $name $options PASS, '$fired_check' failed the run $fired times ($others failures of other checks)"
    return
  fi
  echo "ready_threshold: $name $options FAIL, the run ended with exit $status, $fired failures of '$fired_check' and $others other failures"
  failed=1
}

# Build both copies
build_copy early 3
build_copy late 5

# The rn_ready check alone fails on each copy
run_case early "" "$model_check" 1
run_case late "" "$model_check" 1

# Without the core's guard, and with no limit on failures before it, the early copy takes a group
# of four stores into three entries
run_case early "+rename_guard=0 +fail_limit=100000" "SQ allocation passes the head" 0

if [[ $failed -ne 0 ]]; then
  echo "ready_threshold: FAIL"
  exit 1
fi
echo "ready_threshold: PASS"
