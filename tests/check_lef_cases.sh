#!/usr/bin/env bash
# LEF check on broken copies of the abstract
set -uo pipefail
cd "$(dirname "$0")/.."

lef=${1:?LEF view}
odb=${2:?final database}
work=${3:?work folder}
command=${4:?command that runs scripts/check_lef.tcl in the layout tool}
bumps=signoff/bumps.toml

if [[ ! -f $lef || ! -f $odb ]]; then
  echo "check_lef_cases: FAIL, missing $lef or $odb (make views writes them)"
  exit 1
fi
mkdir -p "$work"
failed=0

# Run the check on one copy and look for its verdict and the failed items
run_case() {
  local name=$1 path=$2 expected=$3 output status item
  output=$(LEF_VIEW=$path FINAL_ODB=$odb BUMPS=$bumps $command 2>&1)
  status=$?
  if [[ $expected == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q '^check_lef: PASS, ' <<<"$output"; then
      echo "check_lef_cases: $name passes, as it should"
    else
      echo "check_lef_cases: $name gave exit $status, expected a pass"
      grep '^check_lef: FAIL' <<<"$output" | sed 's/^/  /'
      failed=1
    fi
    return
  fi
  for item in $expected; do
    if ! grep -q "^check_lef: FAIL $item:" <<<"$output"; then
      echo "check_lef_cases: $name did not fail $item"
      failed=1
    fi
  done
  if [[ $status -eq 0 ]]; then
    echo "check_lef_cases: $name passed with exit 0"
    failed=1
    return
  fi
  echo "check_lef_cases: $name fails with exit $status, as it should:"
  grep '^check_lef: FAIL' <<<"$output" | sed 's/^/  /'
}

# Write a copy with one edit, and stop if the edit found nothing to change
edit_copy() {
  local name=$1 script=$2
  awk "$script" "$lef" > "$work/$name.lef"
  if cmp -s "$lef" "$work/$name.lef"; then
    echo "check_lef_cases: FAIL, the $name edit changed nothing in $lef"
    exit 1
  fi
  echo "check_lef_cases: $name copy: $(diff "$lef" "$work/$name.lef" | grep -c '^>') lines changed"
}

# Move clk from the south edge to the north edge
edit_copy moved '
  /^  PIN clk$/ { pin = 1 }
  pin && $1 == "RECT" { $3 = 143.286; $5 = 143.37 }
  /^  END clk$/ { pin = 0 }
  { print }'

# Rename rst_n
edit_copy renamed '{ sub(/^  PIN rst_n$/, "  PIN rst_b"); sub(/^  END rst_n$/, "  END rst_b"); print }'

# Grow the macro by one micron in x
edit_copy size '/^  SIZE / { $2 = $2 + 1 } { print }'

# Obstruct M3 in the keep-out
edit_copy keepout '{ print } /^    LAYER M3 ;$/ && obs { print "      RECT 180.000 5.000 190.000 15.000 ;" } /^  OBS$/ { obs = 1 }'

run_case built "$lef" pass
run_case moved "$work/moved.lef" "pin_shapes pin_edges"
run_case renamed "$work/renamed.lef" "pin_names"
run_case size "$work/size.lef" "size"
run_case keepout "$work/keepout.lef" "obstructions_M3"

if [[ $failed -ne 0 ]]; then
  echo "check_lef_cases: FAIL"
  exit 1
fi
echo "check_lef_cases: PASS, the check failed every broken copy"
