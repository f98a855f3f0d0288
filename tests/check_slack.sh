#!/usr/bin/env bash
# Slack check on its own test cases
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/slack
failed=0

# Run the check on one report and compare its exit code
run_case() {
  local name=$1 report=$2 pending=$3 expected=$4 status
  python3 scripts/check_slack.py --reports "$cases/$report" --modes func --pending "$pending" > /dev/null 2>&1
  status=$?
  if [[ ($expected == pass && $status -eq 0) || ($expected == fail && $status -ne 0) ]]; then
    echo "check_slack_cases: $name gives $expected, as it should"
  else
    echo "check_slack_cases: $name gave exit $status, expected $expected"
    failed=1
  fi
}

run_case met met.txt /dev/null pass
run_case setup_miss setup_miss.txt /dev/null fail
run_case listed_miss setup_miss.txt "$cases/pending" pass
run_case unread_line unread.txt /dev/null fail
run_case missing_report absent.txt /dev/null fail
exit $failed
