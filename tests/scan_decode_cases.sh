#!/usr/bin/env bash
# Scan phase decode on bad copies of the netlist
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/treehopper_sq/final.v}
description=${2:-build/treehopper_sq/views/treehopper_sq_scan.txt}
work=${3:-build/scan/decode_cases}

for file in "$netlist" "$description"; do
  if [[ ! -f $file ]]; then
    echo "scan_decode_cases: FAIL, no $file (make scan-description writes it)"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work"/*.v

# Swap the enables of group gates 1 and 2, tie the test enable of group
# gate 0 high, and feed the register-port gate enable from rst_n
python3 - "$netlist" "$work" <<'EOF'
import re
import sys

source, work = sys.argv[1:]
with open(source) as handle:
    original = handle.read()


def pin_span(text, instance, pin):
    start = text.index("\\%s " % instance)
    end = text.index(";", start)
    match = re.compile(r"\.%s\(([^()]*)\)" % pin).search(text, start, end)
    return match.start(1), match.end(1)


def connect(text, instance, pin, net):
    start, end = pin_span(text, instance, pin)
    return text[:start] + net + text[end:]


def write(name, text):
    with open("%s/%s.v" % (work, name), "w") as handle:
        handle.write(text)


gate = "u_test_ctrl.g_group[%d].u_gate.u_icg"
first, second = pin_span(original, gate % 1, "ENA"), pin_span(original, gate % 2, "ENA")
enable1, enable2 = original[first[0]:first[1]], original[second[0]:second[1]]
text = connect(original, gate % 2, "ENA", enable1)
write("swap", connect(text, gate % 1, "ENA", enable2))
print("scan_decode_cases: swap.v has group gate 1 on %s and group gate 2 on %s" % (enable2, enable1))

high = re.search(r"TIEHIx1_ASAP7_75t_\w+ +\S+ +\(\.H\(([^()]+)\)\)", original).group(1)
write("open", connect(original, gate % 0, "SE", high))
print("scan_decode_cases: open.v has the test enable of group gate 0 on %s" % high)

write("foreign", connect(original, "u_test_ctrl.u_rp_gate.u_icg", "ENA", "rst_n"))
print("scan_decode_cases: foreign.v has the register-port gate enable on rst_n")
EOF
[[ -f $work/swap.v && -f $work/open.v && -f $work/foreign.v ]] || { echo "scan_decode_cases: FAIL, the bad copies were not written"; exit 1; }

failed=0

# Run the check on one case and compare its verdict and message
run_case() {
  local name=$1 case_netlist=$2 expected=$3 output status
  echo "scan_decode_cases: running $name"
  output=$(timeout 600 python3 scripts/scan_decode.py --netlist "$case_netlist" --description "$description" 2>&1)
  status=$?
  if [[ $expected == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "PASS" <<<"$output"; then
      echo "scan_decode_cases: $name passes, as it should"
      grep -E "edge +stated|agrees|PASS" <<<"$output" | sed 's/^/  /'
      return
    fi
  elif [[ $status -eq 1 ]] && grep -q "FAIL.*$expected" <<<"$output"; then
    echo "scan_decode_cases: $name fails on '$expected', as it should"
    grep "FAIL" <<<"$output" | head -4 | sed 's/^/  /'
    return
  fi
  echo "scan_decode_cases: $name gave exit $status, expected $expected"
  echo "$output" | tail -8 | sed 's/^/  /'
  failed=1
}

run_case good "$netlist" pass
run_case swap "$work/swap.v" "tree group1 .* opens on edge 2, description edge 1"
run_case open "$work/open.v" "g_group\[0\].* opens on 4 of the 4 shift edges"
run_case foreign "$work/foreign.v" "u_rp_gate.* depends on port rst_n"

if [[ $failed -ne 0 ]]; then
  echo "scan_decode_cases: FAIL"
  exit 1
fi
echo "scan_decode_cases: PASS"
