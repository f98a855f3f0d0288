#!/usr/bin/env bash
# Equivalence check on a netlist with one gate changed
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/equiv/route.v}
work=${2:-build/equiv_broken}
case=${3:-port}

if [[ ! -f $netlist ]]; then
  echo "equiv_broken: FAIL, no netlist at $netlist (make equiv writes it)"
  exit 1
fi
mkdir -p "$work"
broken=$work/broken.v

# Change one gate: the output buffer of rn_ready into an inverter (port),
# or the first two-input AND into an OR of the same drive and threshold (gate)
case $case in
  port)
    gate=$(grep -B1 -E '^ *\.Y\(rn_ready\)\);' "$netlist" | grep -oE '^ BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+' | awk '{ print $2 }')
    from=BUF; to=INV
    ;;
  gate)
    gate=$(grep -m1 -oE '^ AND2x2_ASAP7_75t_[A-Z]+ [^ ]+' "$netlist" | awk '{ print $2 }')
    from=AND2x2; to=OR2x2
    ;;
  *)
    echo "equiv_broken: FAIL, unknown case $case"
    exit 1
    ;;
esac
if [[ -z $gate ]]; then
  echo "equiv_broken: FAIL, $netlist has no gate for the $case case"
  exit 1
fi
sed -E "s/^ $from([A-Za-z0-9]*_ASAP7_75t_[A-Z]+) $gate /"" $to"'\1 '"$gate /" "$netlist" > "$broken"
changed=$(diff "$netlist" "$broken" | grep -c "^>")
echo "equiv_broken: $case case, gate $gate changed from $from to $to in $broken ($changed line differs)"
if [[ $changed -ne 1 ]]; then
  echo "equiv_broken: FAIL, $changed lines changed where one was meant"
  exit 1
fi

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
