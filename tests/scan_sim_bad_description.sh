#!/usr/bin/env bash
# Shift simulation on scan-chain descriptions with one bad entry
set -uo pipefail
cd "$(dirname "$0")/.."

description=${1:-build/treehopper_sq/views/treehopper_sq_scan.txt}
netlist=${2:-build/treehopper_sq/final.v}
work=${3:-build/scan/bad_description}
command=${SCAN_SIM_COMMAND:-}

for file in "$description" "$netlist"; do
  if [[ ! -f $file ]]; then
    echo "scan_sim_bad_description: FAIL, no $file (make scan-description and make final write them)"
    exit 1
  fi
done
mkdir -p "$work"

# Give a field of one flop line of a chain
flop_field() {
  awk -v chain="$2" -v position="$3" -v field="$4" '
    $1 == "chain" { inside = ($2 == chain) }
    inside && $1 == "flop" && $2 == position { print $field }' "$1"
}

# Make the copy of one case and say what differs
make_case() {
  local name=$1 chain=$2 copy=$work/$1.txt
  case $name in
    order)
      # Swap two flops of one tree and one parity, so that only the order is wrong
      local first=10 second=12
      local first_name second_name
      first_name=$(flop_field "$description" "$chain" $first 5)
      second_name=$(flop_field "$description" "$chain" $second 5)
      if [[ -z $first_name || -z $second_name ||
            $(flop_field "$description" "$chain" $first 3) != $(flop_field "$description" "$chain" $second 3) ||
            $(flop_field "$description" "$chain" $first 4) != $(flop_field "$description" "$chain" $second 4) ]]; then
        echo "scan_sim_bad_description: FAIL, chain $chain positions $first and $second differ in tree or parity"
        return 1
      fi
      awk -v chain="$chain" -v first=$first -v second=$second -v first_name="$first_name" -v second_name="$second_name" '
        $1 == "chain" { inside = ($2 == chain) }
        inside && $1 == "flop" && $2 == first { $5 = second_name }
        inside && $1 == "flop" && $2 == second { $5 = first_name }
        { print }' "$description" > "$copy"
      echo "scan_sim_bad_description: order case, chain $chain positions $first and $second swapped ($first_name, $second_name)"
      ;;
    parity)
      local position=20
      awk -v chain="$chain" -v position=$position '
        $1 == "chain" { inside = ($2 == chain) }
        inside && $1 == "flop" && $2 == position { $4 = 1 - $4 }
        { print }' "$description" > "$copy"
      echo "scan_sim_bad_description: parity case, chain $chain position $position parity flipped to $(flop_field "$copy" "$chain" $position 4)"
      ;;
  esac
  local changed
  changed=$(diff "$description" "$copy" | grep -c "^>")
  if [[ $changed -ne $([[ $name == order ]] && echo 2 || echo 1) ]]; then
    echo "scan_sim_bad_description: FAIL, $changed lines of the $name case differ from $description"
    return 1
  fi
}

# Run the simulation on one bad copy, which must fail on that chain alone
run_case() {
  local name=$1 chain=$2 output status failing
  make_case "$name" "$chain" || return 1
  output=$(python3 scripts/scan_sim.py --netlist "$netlist" --description "$work/$name.txt" \
    --work "$work/$name" ${command:+--command "$command"} 2>&1)
  status=$?
  { grep -m2 "MISMATCH" <<<"$output"; grep -E "scan_out bits and|FAIL" <<<"$output"; } | sed 's/^/  /'
  failing=$(grep -oE "^scan_sim: MISMATCH .*chain [0-9]+" <<<"$output" | grep -oE "[0-9]+$" | sort -u | tr '\n' ' ')
  if [[ $status -ne 0 && $failing == "$chain " ]]; then
    echo "scan_sim_bad_description: $name case fails on chain $chain, as it should"
    return 0
  fi
  echo "scan_sim_bad_description: $name case gave exit $status with mismatches on chains '$failing', expected chain $chain"
  return 1
}

# Run the simulation on a copy with a line that the format does not define,
# which must stop before the simulator starts
run_unread_case() {
  local copy=$work/unread.txt output status
  awk '$1 == "chain" && $2 == 9 { print; print "flop 0 group3"; next } { print }' "$description" > "$copy"
  echo "scan_sim_bad_description: unread case, a short flop line added to chain 9"
  output=$(python3 scripts/scan_sim.py --netlist "$netlist" --description "$copy" --work "$work/unread" 2>&1)
  status=$?
  echo "$output" | grep "FAIL" | head -2 | sed 's/^/  /'
  if [[ $status -ne 0 ]] && grep -q "FAIL .*unread line 'flop 0 group3'" <<<"$output" && [[ ! -f $work/unread/tb.sv ]]; then
    echo "scan_sim_bad_description: unread case stops on that line, as it should"
    return 0
  fi
  echo "scan_sim_bad_description: unread case gave exit $status"
  return 1
}

failed=0
run_unread_case || failed=1
run_case order 3 || failed=1
run_case parity 5 || failed=1
if [[ $failed -ne 0 ]]; then
  echo "scan_sim_bad_description: FAIL"
  exit 1
fi
echo "scan_sim_bad_description: PASS, every bad description was caught"
