#!/bin/bash
# Floorplan check on a layout that breaks every target

cd "$(dirname "$0")/.."
bad=tests/cases/floorplan_bad.def
expected="utilization outline die_aspect core_aspect keepout_cells_placed keepout_blockage_M1 keepout_blockage_M5 keepout_grid pin_edges data_macros ssit_macros signal_layers"

echo "check_floorplan test: running the check on $bad"
output=$(FLOORPLAN_DEF=$bad PLACED_DEF=$bad openroad -no_init -exit scripts/check_floorplan.tcl 2>&1)
status=$?
echo "$output" | grep '^check_floorplan:'

errors=0
if [ $status -eq 0 ]; then
  echo "check_floorplan test: FAIL, the check passed a bad layout"
  errors=1
fi
for name in $expected; do
  if ! echo "$output" | grep -q "^check_floorplan: FAIL $name:"; then
    echo "check_floorplan test: FAIL, $name was not reported as failing"
    errors=1
  fi
done
if [ $errors -ne 0 ]; then
  exit 1
fi
echo "check_floorplan test: PASS, the check failed the bad layout on every target"
