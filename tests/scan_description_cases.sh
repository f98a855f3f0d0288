#!/usr/bin/env bash
# Scan-chain description on bad copies of its inputs
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/treehopper_sq/final.v}
chains=${2:-build/treehopper_sq/scan_chains.json}
work=${3:-build/scan/description_cases}

for file in "$netlist" "$chains"; do
  if [[ ! -f $file ]]; then
    echo "scan_description_cases: FAIL, no $file (make final writes it)"
    exit 1
  fi
done
mkdir -p "$work"

# Swap two flops of chain 3 and flip one parity of chain 5 in copies of the record
python3 - "$chains" "$work" <<'EOF'
import json
import sys

source, work = sys.argv[1:]
with open(source) as handle:
    record = json.load(handle)
chains = {chain["chain"]: chain for chain in record["chains"]}
cells = chains[3]["cells"]
cells[10]["name"], cells[12]["name"] = cells[12]["name"], cells[10]["name"]
with open(work + "/order.json", "w") as handle:
    json.dump(record, handle)
cells[10]["name"], cells[12]["name"] = cells[12]["name"], cells[10]["name"]
chains[5]["cells"][20]["parity"] ^= 1
with open(work + "/parity.json", "w") as handle:
    json.dump(record, handle)
EOF

# Leave the scan input of one flop of chain 7 open in a copy of the netlist
python3 - "$netlist" "$chains" "$work" <<'EOF'
import json
import re
import sys

source, chains, work = sys.argv[1:]
with open(chains) as handle:
    record = json.load(handle)
name = [chain for chain in record["chains"] if chain["chain"] == 7][0]["cells"][30]["name"]
with open(source) as handle:
    text = handle.read()
start = text.index("\\%s " % name)
pin = re.compile(r"\.SI\([^()]*\)").search(text, start)
text = text[:pin.start()] + ".SI(scan_case_open)" + text[pin.end():]
with open(work + "/open_si.v", "w") as handle:
    handle.write(text)
print("scan_description_cases: scan input of %s left open in %s/open_si.v" % (name, work))
EOF
[[ -f $work/open_si.v && -f $work/order.json && -f $work/parity.json ]] || { echo "scan_description_cases: FAIL, the bad copies were not written"; exit 1; }

failed=0

# Run the generator on one case and compare its verdict and message
run_case() {
  local name=$1 case_netlist=$2 case_chains=$3 expected=$4 output status
  output=$(python3 scripts/scan_description.py --netlist "$case_netlist" --chains "$case_chains" \
    --output "$work/$name.txt" 2>&1)
  status=$?
  if [[ $expected == pass ]]; then
    if [[ $status -eq 0 && -f $work/$name.txt ]]; then
      echo "scan_description_cases: $name passes, as it should"
      return
    fi
  elif [[ $status -ne 0 && ! -f $work/$name.txt ]] && grep -q "FAIL.*$expected" <<<"$output"; then
    echo "scan_description_cases: $name fails on '$expected', as it should"
    grep "FAIL" <<<"$output" | head -3 | sed 's/^/  /'
    return
  fi
  echo "scan_description_cases: $name gave exit $status, expected $expected"
  echo "$output" | tail -5 | sed 's/^/  /'
  failed=1
}

rm -f "$work"/*.txt
run_case good "$netlist" "$chains" pass
run_case order "$netlist" "$work/order.json" "chain 3 position 10 is"
run_case parity "$netlist" "$work/parity.json" "chain 5 .* parity [01], traced [01]"
run_case open_si "$work/open_si.v" "$chains" "chain 7 cannot be traced"

if [[ $failed -ne 0 ]]; then
  echo "scan_description_cases: FAIL"
  exit 1
fi
echo "scan_description_cases: PASS"
