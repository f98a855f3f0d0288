#!/usr/bin/env bash
# Reset phase check on reset transfer cases aimed off their phases
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments go to make, for example BENCH_DIR=build/bench
source tests/bench_case.sh
log=$bench_dir/reset_phase/reset.log
message="ps off its target"

# Build the bench
build_bench reset_phase_cases "$@"

# Aim every case an eighth of a clk period (119 ps) past its phase, midway to the next one
run_case reset_phase_cases "$log" "$message" +test=reset +reset_phase_skew=119

# Count the design's own assertions too; the bench's failure ends in one of finish_bench
asserts=$(grep "Assertion failed in" "$log" | grep -vc "finish_bench")
others=$(( others + asserts ))
grep "Assertion failed in" "$log" | grep -v "finish_bench" | head -3
cases=$(grep -c "reset: case [0-9]*, .*rp_clk phase" "$log")
grep "$message" "$log" | head -3

# Pass only when the phase check failed every case that ran and no other check failed
if [[ $status -ne 0 && $status -ne 124 && $fired -gt 0 && $others -eq 0 && $fired -ge $cases ]] &&
   grep -q "^BENCH FAIL reset" "$log"; then
  echo "reset_phase_cases: PASS, the phase check failed $fired cases ($cases finished before the run stopped), and no other check failed"
  exit 0
fi
echo "reset_phase_cases: FAIL, the run ended with exit $status, $fired phase failures in $cases cases and $others other failures ($asserts assertions of the design)"
exit 1
