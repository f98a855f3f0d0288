#!/usr/bin/env bash
# Mode SDC check on faulty copies of the views
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:?views folder}
reports=${2:?folder of the flow reports}
work=${3:?work folder}
tolerance=${4:-0.1}
failed=0

for mode in capture shift; do
  if [[ ! -f $views/treehopper_sq_$mode.sdc || ! -f $reports/final.$mode.txt ]]; then
    echo "check_mode_sdc_cases: FAIL, missing $views/treehopper_sq_$mode.sdc or $reports/final.$mode.txt"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Time one view at one corner and compare it with the flow report
run_case() {
  local name=$1 sdc=$2 mode=$3 corner=$4
  make --no-print-directory mode-sdc-session SDC="$sdc" MODE="$mode" CORNER="$corner" FOLDER="$work/$name" \
    > "$work/$name.txt" 2>&1
  local status=$?
  grep -E '^check_mode_sdc: (FAIL|PASS|[a-z]+ [a-z]+ setup WNS)' "$work/$name.txt" | sed 's/^/  /'
  return $status
}

# Write a copy of a view with one edit, and stop if the edit found nothing to change
edit_copy() {
  local name=$1 mode=$2 script=$3
  sed -E "$script" "$views/treehopper_sq_$mode.sdc" > "$work/$name.sdc"
  if cmp -s "$views/treehopper_sq_$mode.sdc" "$work/$name.sdc"; then
    echo "check_mode_sdc_cases: FAIL, the $name edit changed nothing in treehopper_sq_$mode.sdc"
    exit 1
  fi
  echo "check_mode_sdc_cases: $name copy of the $mode view:"
  diff "$views/treehopper_sq_$mode.sdc" "$work/$name.sdc" | grep '^[<>]' | cut -c1-160 | sed 's/^/  /'
}

# Expect a failed compare with a fault on one figure that the built view does not have
figure_key='s/ -?[0-9.]+ ps with the view.*//'
expect_fault() {
  local name=$1 status=$2 built=$3 pattern=$4 built_keys new line
  built_keys=$(grep '^check_mode_sdc: FAIL ' "$work/$built.txt" | sed -E "$figure_key")
  new=$(grep '^check_mode_sdc: FAIL ' "$work/$name.txt" | while read -r line; do
    grep -q -x -F "$(sed -E "$figure_key" <<<"$line")" <<<"$built_keys" || echo "$line"
  done | grep -E "$pattern")
  if [[ $status -ne 0 && -n $new ]]; then
    echo "check_mode_sdc_cases: $name fails, as it should:"
    echo "$new" | sed 's/^check_mode_sdc: /  /'
  else
    echo "check_mode_sdc_cases: $name gave exit $status without a new fault matching '$pattern'"
    failed=1
  fi
}

# Time the built views at the corners of the cases
for session in capture:fast shift:fast shift:slow; do
  mode=${session%:*}
  corner=${session#*:}
  echo "check_mode_sdc_cases: built $mode view at $corner"
  run_case built-$mode-$corner "$views/treehopper_sq_$mode.sdc" "$mode" "$corner"
done

# Raise the hold uncertainty of test_clk by 5 ps in capture
edit_copy uncertainty capture 's/^(set_clock_uncertainty -hold )10\.000( test_clk)$/\115.000\2/'
run_case uncertainty "$work/uncertainty.sdc" capture fast
expect_fault uncertainty $? built-capture-fast "^check_mode_sdc: FAIL capture fast hold WNS "

# Lower the hold budget of one register-port input by 40 ps in shift
edit_copy budget shift 's/^set_input_delay 0\.000 (-clock \[get_clocks \{test_clk\}\] -min .*\[get_ports \{rp_wdata\[23\]\}\])$/set_input_delay -40.000 \1/'
run_case budget "$work/budget.sdc" shift fast
expect_fault budget $? built-shift-fast "^check_mode_sdc: FAIL shift fast hold (WNS|TNS) "

# Remove the case analysis that holds scan_en in shift
edit_copy case shift '/^set_case_analysis 1 \[get_ports \{scan_en\}\]$/d'
run_case case "$work/case.sdc" shift slow
expect_fault case $? built-shift-slow "^check_mode_sdc: FAIL shift slow setup WNS "

# Compare without one line of a flow report, with a line that does not parse,
# and without the figures of a session that stopped
compare() {
  local name=$1 reports_dir=$2 timing_dir=$3
  python3 scripts/check_mode_sdc.py --reports "$reports_dir" --timing "$timing_dir" --modes shift --corners fast \
    --tolerance "$tolerance" > "$work/$name.txt" 2>&1
}
mkdir -p "$work/cut" "$work/unread"
grep -v '^final shift fast ' "$reports/final.shift.txt" > "$work/cut/final.shift.txt"
sed -E 's/^(final shift fast setup WNS )[-0-9.]+/\1n\/a/' "$reports/final.shift.txt" > "$work/unread/final.shift.txt"
compare cut "$work/cut" "$work/built-shift-fast"
expect_fault cut $? built-shift-fast "^check_mode_sdc: FAIL no shift fast line in "
compare unread "$work/unread" "$work/built-shift-fast"
expect_fault unread $? built-shift-fast "^check_mode_sdc: FAIL unread line in "
compare stopped "$reports" "$work/stopped"
expect_fault stopped $? built-shift-fast "^check_mode_sdc: FAIL view figures .* does not exist"

if [[ $failed -ne 0 ]]; then
  echo "check_mode_sdc_cases: FAIL"
  exit 1
fi
echo "check_mode_sdc_cases: PASS, the check failed every faulty copy"
