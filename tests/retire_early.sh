#!/usr/bin/env bash
# Store retirement check on a core that retires early
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments go to make, for example BENCH_DIR=build/bench
source tests/bench_case.sh
log=$bench_dir/retire_early/workload.log
message="cycles after its last address, before cycle 6"

# Build the bench
build_bench retire_early "$@"

# Run the workload with every store free to retire in cycle 5 after its last address
run_case retire_early "$log" "$message" +test=workload +retire_gap=5
grep "$message" "$log" | head -3

# Pass only when the retirement check failed the run and nothing else did
if [[ $status -ne 0 && $status -ne 124 && $fired -gt 0 && $others -eq 0 ]] && grep -q "^BENCH FAIL workload" "$log"; then
  echo "retire_early: PASS, the retirement check failed the run $fired times, and no other check failed"
  exit 0
fi
echo "retire_early: FAIL, the run ended with exit $status, $fired retirement failures and $others other failures"
exit 1
