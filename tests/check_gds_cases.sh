#!/usr/bin/env bash
# GDS check on broken copies of the view
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:?GDS view}
def=${2:?final DEF}
inputs=${3:?merge list of the final stage}
lyt=${4:?technology file}
work=${5:?work folder}

if [[ ! -f $gds || ! -f $def || ! -f $inputs ]]; then
  echo "check_gds_cases: FAIL, missing $gds, $def or $inputs (make views writes them)"
  exit 1
fi
mkdir -p "$work"
failed=0

# Run the check on one copy and look for its verdict and the failed item
run_case() {
  local name=$1 path=$2 expected=$3 output status
  echo "check_gds_cases: checking the $name copy"
  output=$(klayout -zz -r scripts/check_gds.py -rd gds="$path" -rd def="$def" -rd inputs="$inputs" -rd lyt="$lyt" 2>&1)
  status=$?
  if [[ $status -ne 0 ]] && grep -q "^check_gds: FAIL $expected:" <<<"$output"; then
    echo "check_gds_cases: $name fails on $expected with exit $status, as it should:"
    grep '^check_gds: FAIL' <<<"$output" | sed 's/^/  /'
  else
    echo "check_gds_cases: $name gave exit $status, expected a failure of $expected"
    grep '^check_gds: FAIL' <<<"$output" | sed 's/^/  /'
    failed=1
  fi
}

# Write the broken copies
for name in top layer; do
  if ! klayout -zz -r tests/gds_break.py -rd gds="$gds" -rd out="$work/$name.gds" -rd case=$name; then
    echo "check_gds_cases: FAIL, could not write the $name copy"
    exit 1
  fi
done

run_case top "$work/top.gds" top_cell
run_case layer "$work/layer.gds" wiring_layers

if [[ $failed -ne 0 ]]; then
  echo "check_gds_cases: FAIL"
  exit 1
fi
echo "check_gds_cases: PASS, the check failed every broken copy"
