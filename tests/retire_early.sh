#!/usr/bin/env bash
# Store retirement check on a core that retires early
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments go to make, for example BENCH_DIR=build/bench
bench_dir=build/bench
for argument in "$@"; do
  [[ $argument == BENCH_DIR=* ]] && bench_dir=${argument#BENCH_DIR=}
done
log=$bench_dir/retire_early/workload.log
message="cycles after its last address, before cycle 6"

# Build the bench
echo "retire_early: building the bench in $bench_dir"
if ! make --no-print-directory sim-build "$@"; then
  echo "retire_early: FAIL, the bench did not build"
  exit 1
fi

# Run the workload with every store free to retire in cycle 5 after its last address
mkdir -p "$(dirname "$log")"
echo "retire_early: running +test=workload +retire_gap=5, log in $log"
timeout 300 "$bench_dir/verilator/obj/tb" +test=workload +retire_gap=5 +period_ns=0.952 > "$log" 2>&1
status=$?
fired=$(grep -c "$message" "$log")
others=$(grep "^BENCH FAIL cycle" "$log" | grep -vc "$message")
grep "$message" "$log" | head -3

# Pass only when the retirement check failed the run and nothing else did
if [[ $status -ne 0 && $status -ne 124 && $fired -gt 0 && $others -eq 0 ]] && grep -q "^BENCH FAIL workload" "$log"; then
  echo "retire_early: PASS, the retirement check failed the run $fired times, and no other check failed"
  exit 0
fi
echo "retire_early: FAIL, the run ended with exit $status, $fired retirement failures and $others other failures"
exit 1
