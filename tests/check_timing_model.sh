#!/usr/bin/env bash
# Timing model check on faulty models
set -uo pipefail
cd "$(dirname "$0")/.."

tolerance=${1:-3}
out=${OUT:-build/treehopper_sq}
built=$out/views/treehopper_sq_slow.lib
work=build/timing_model_broken
folder=$work/ideal
port=rn_ready
shift_ps=30
failed=0

if [[ ! -f $built ]]; then
  echo "check_timing_model_cases: FAIL, no slow model at $built (make views writes it)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Time the flat design and the built model once
make --no-print-directory timing-model-prepare TIMING_MODEL_DIR="$work" || exit 1
make --no-print-directory timing-model-session VIEW=flat CORNER=slow FOLDER="$folder" || exit 1
make --no-print-directory timing-model-session VIEW=model CORNER=slow MODEL="$built" FOLDER="$folder" || exit 1
mv "$folder/model.slow.arcs" "$work/built.slow.arcs"

# Compare one model's arcs with flat timing, and keep the report
compare() {
  local name=$1 model=$2 arcs=$3 flat=${4:-$folder/flat.slow.arcs}
  python3 scripts/timing_model.py compare --corner slow --ports "$folder/ports.txt" --model "$model" \
    --flat "$flat" --abstract "$arcs" --tolerance "$tolerance" > "$work/$name.txt"
}

# Expect a failed compare whose new faults match a pattern
expect_fault() {
  local name=$1 status=$2 pattern=$3 new
  new=$(grep '^FAIL ' "$work/$name.txt" | grep -v -x -F -f <(grep '^FAIL ' "$work/built.txt") || true)
  echo "check_timing_model_cases: $name, new faults:"
  echo "${new:-  none}" | sed 's/^/  /'
  if [[ $status -ne 0 ]] && grep -q -E "$pattern" <<< "$new"; then
    echo "check_timing_model_cases: $name fails, as it should"
  else
    echo "check_timing_model_cases: $name gave exit $status without a fault matching '$pattern'"
    failed=1
  fi
}

compare built "$built" "$work/built.slow.arcs"
echo "check_timing_model_cases: the built model gives $(grep -c '^FAIL ' "$work/built.txt") faults of its own"

# Shift the late clock-to-output tables of one port, rise and fall
python3 - "$built" "$work/shifted.lib" "$port" "$shift_ps" <<'EOF'
import re
import sys
source, target, port, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()

def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit(f"unclosed group at {start}")

pin = text.index(f'pin("{port}")')
pin_end = group_end(pin)
for timing in re.finditer(r"timing\(\)\s*\{", text[pin:pin_end]):
    start = pin + timing.start()
    end = group_end(start)
    arc = text[start:end]
    if "timing_type : rising_edge" in arc and "sdf_cond" not in arc:
        break
else:
    raise SystemExit(f"no late clock-to-output arc at {port}")

def shift_values(match):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) + shift:.2f}", match.group(2))
    return match.group(1) + numbers + match.group(3)

shifted = re.sub(r"((?:cell_rise|cell_fall)\(\w+\)\s*\{\s*values\()(.*?)(\);)", shift_values, arc, flags=re.S)
open(target, "w").write(text[:start] + shifted + text[end:])
print(f"check_timing_model_cases: {port} late rise and fall tables shifted by {shift:g} ps")
EOF
make --no-print-directory timing-model-session VIEW=model CORNER=slow MODEL="$work/shifted.lib" FOLDER="$folder"
mv "$folder/model.slow.arcs" "$work/shifted.slow.arcs"
compare shifted "$work/shifted.lib" "$work/shifted.slow.arcs"
status=$?
expect_fault shifted $status "^FAIL max arc clk to clk at $port differs by -3[0-9]\."

# Leave one port out of the model
python3 - "$built" "$work/missing.lib" "$port" <<'EOF'
import sys
source, target, port = sys.argv[1:]
text = open(source).read()
start = text.index(f'pin("{port}")')
depth = 0
for index in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[index], 0)
    if depth == 0:
        break
open(target, "w").write(text[:start] + text[index + 1:])
print(f"check_timing_model_cases: pin {port} taken out of the model")
EOF
make --no-print-directory timing-model-session VIEW=model CORNER=slow MODEL="$work/missing.lib" FOLDER="$folder"
mv "$folder/model.slow.arcs" "$work/missing.slow.arcs" 2>/dev/null
compare missing "$work/missing.lib" "$work/missing.slow.arcs"
status=$?
expect_fault missing $status "^FAIL port $port is missing from the model"

# Cut the flat arc list short, as a session that stopped would leave it
head -n -1 "$folder/flat.slow.arcs" > "$work/cut.slow.arcs"
compare cut "$built" "$work/built.slow.arcs" "$work/cut.slow.arcs"
status=$?
expect_fault cut $status "no closing count"

exit $failed
