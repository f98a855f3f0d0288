#!/usr/bin/env bash
# Equivalence check on a netlist with one gate changed
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/equiv/route.v}
work=${2:-build/equiv_broken}

if [[ ! -f $netlist ]]; then
  echo "equiv_broken: FAIL, no netlist at $netlist (make equiv writes it)"
  exit 1
fi

# Turn the first two-input AND into an OR of the same drive and threshold
mkdir -p "$work"
broken=$work/broken.v
gate=$(grep -m1 -oE '^ AND2x2_ASAP7_75t_[A-Z]+ [^ ]+' "$netlist" | awk '{ print $2 }')
if [[ -z $gate ]]; then
  echo "equiv_broken: FAIL, $netlist has no AND2x2 gate to change"
  exit 1
fi
sed -E "s/^ AND2x2(_ASAP7_75t_[A-Z]+) $gate /"' OR2x2\1 '"$gate /" "$netlist" > "$broken"
changed=$(diff "$netlist" "$broken" | grep -c "^>")
echo "equiv_broken: gate $gate changed from AND2x2 to OR2x2 in $broken ($changed line differs)"

# Run the check, which must end on a difference
echo "equiv_broken: running the equivalence check on $broken"
make --no-print-directory equiv-netlist NETLIST="$broken" CHECK_DIR="$work/check"
status=$?
result=$(cat "$work/check/result" 2>/dev/null || echo "no result")
if [[ $status -ne 0 && $result == different ]]; then
  echo "equiv_broken: PASS, the check found the changed gate"
  exit 0
fi
echo "equiv_broken: FAIL, the check ended with exit $status and result '$result'"
exit 1
