#!/bin/bash
# Cell-class count failing cases

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/cell_classes
lefs=("$@")
failed=0

run_case() {
  local name=$1 expected=$2 output status
  output=$(python3 scripts/cell_classes.py --def "$cases/$name.def" "${lefs[@]/#/--lef=}" 2>&1)
  status=$?
  if [[ $expected == pass && $status -eq 0 ]]; then
    echo "cell_classes_cases: $name passes, as it should"
    echo "$output" | sed 's/^/  /'
  elif [[ $expected == fail && $status -ne 0 ]]; then
    echo "cell_classes_cases: $name fails, as it should: $(echo "$output" | tail -1)"
  else
    echo "cell_classes_cases: FAIL $name gave exit $status, expected $expected"
    echo "$output" | sed 's/^/  /'
    failed=1
  fi
}

# Check the good layout, then one whose COMPONENTS entry has lost its master
run_case good pass
run_case bad_component fail
run_case absent fail
exit $failed
