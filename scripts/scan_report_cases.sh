#!/usr/bin/env bash
# Scan report on its own test cases
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/scan_report
failed=0

# Run the report on one case and compare its verdict and message
run_case() {
  local name=$1 expected=$2 output status
  output=$(python3 scripts/scan_report.py --chains "$cases/$name/chains.json" --def "$cases/$name/layout.def" 2>&1)
  status=$?
  if [[ $expected == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "^scan_report: pass" <<<"$output"; then
      echo "scan_report_cases: $name passes, as it should"
      return
    fi
  elif [[ $status -ne 0 ]] && grep -q "FAIL.*$expected" <<<"$output"; then
    echo "scan_report_cases: $name fails on '$expected', as it should"
    return
  fi
  echo "scan_report_cases: $name gave exit $status, expected $expected"
  echo "$output" | sed 's/^/  /'
  failed=1
}

run_case good pass
run_case length "chain length spread"
run_case edge "shift edge 0 clocks"
run_case slvt "SLVT share"
run_case order "ends on scan_out"
run_case direction "which shifts later"
run_case sync_tail "synchronizer first stage"
run_case unreadable "input"

if [[ $failed -ne 0 ]]; then
  echo "scan_report_cases: FAIL"
  exit 1
fi
echo "scan_report_cases: pass"
