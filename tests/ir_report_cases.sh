#!/bin/bash
# IR report failing cases

set -u
run=$1
out=$2
work=$3
failed=0

# Copy one run's report and voltages, then break the copy
make_case() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/ir"
  cp "$run/report.json" "$work/$1/"
  cp "$run"/ir/*.voltage.csv "$work/$1/ir/"
}

expect_failure() {
  local name=$1 says=$2
  if python3 scripts/ir_report.py --run "case=$work/$name" --def "$out/final.def" --bumps "$out/bumps.toml" \
      --out "$work/$name/out" > "$work/$name.log" 2>&1; then
    echo "ir_report_cases: FAIL the $name case passed"
    failed=1
  elif grep -q "$says" "$work/$name.log"; then
    echo "ir_report_cases: the $name case fails as it should: $(grep 'FAIL' "$work/$name.log" | head -1)"
  else
    echo "ir_report_cases: FAIL the $name case failed without '$says':"
    cat "$work/$name.log"
    failed=1
  fi
}

# Check the good copy first
make_case good
if python3 scripts/ir_report.py --run "case=$work/good" --def "$out/final.def" --bumps "$out/bumps.toml" \
    --out "$work/good/out" > "$work/good.log" 2>&1; then
  echo "ir_report_cases: the good copy passes"
else
  echo "ir_report_cases: FAIL the good copy fails"
  cat "$work/good.log"
  failed=1
fi

# Drop the VSS item from the report
make_case no_item
python3 - "$work/no_item/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"] if item["name"] != "drop/VSS"]
json.dump(report, open(sys.argv[1], "w"))
PYTHON
expect_failure no_item "gives no drop of VSS"

# Lower one VDD node 15 mV below the reported worst
make_case deeper_node
awk -F, 'BEGIN { OFS = "," } NR == 2 { $6 = sprintf("%.6f", $6 - 0.015) } { print }' "$run/ir/VDD.voltage.csv" \
  > "$work/deeper_node/ir/VDD.voltage.csv"
expect_failure deeper_node "case VDD: the drop and the node voltages"

# Cut the VSS voltages short in the middle of a line
make_case cut_line
head -c 100000 "$run/ir/VSS.voltage.csv" > "$work/cut_line/ir/VSS.voltage.csv"
expect_failure cut_line "unread line"

if [ $failed -ne 0 ]; then
  echo "ir_report_cases: FAIL"
  exit 1
fi
echo "ir_report_cases: PASS, every bad run was caught"
