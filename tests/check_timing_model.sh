#!/usr/bin/env bash
# Timing model check on faulty models
set -uo pipefail
cd "$(dirname "$0")/.."

tolerance=${1:-3}
loads=$(tr ' ' '\n' <<< "${2:-2 4 8 20}" | sort -g | xargs)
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

# Run one slow session at the check's loads
session() {
  make --no-print-directory timing-model-session TIMING_LOADS="$loads" CORNER=slow FOLDER="$folder" "$@"
}

# Time the flat design and the built model once
make --no-print-directory timing-model-prepare TIMING_MODEL_DIR="$work" || exit 1
session VIEW=flat || exit 1
session VIEW=model MODEL="$built" || exit 1
mv "$folder/model.slow.arcs" "$work/built.slow.arcs"

# Compare one model's arcs with flat timing, and keep the report
compare() {
  local name=$1 model=$2 arcs=$3 flat=${4:-$folder/flat.slow.arcs}
  python3 scripts/timing_model.py compare --corner slow --ports "$folder/ports.txt" --model "$model" \
    --flat "$flat" --abstract "$arcs" --tolerance "$tolerance" --loads "$loads" > "$work/$name.txt"
}

# Expect a failed compare whose new faults match a pattern, and none of
# them a second pattern if one is given
expect_fault() {
  local name=$1 status=$2 pattern=$3 unexpected=${4:-} new
  new=$(grep '^FAIL ' "$work/$name.txt" | grep -v -x -F -f <(grep '^FAIL ' "$work/built.txt") || true)
  echo "check_timing_model_cases: $name, $(grep -c . <<< "$new") new faults, up to ten of them:"
  echo "${new:-  none}" | head -n 10 | sed 's/^/  /'
  grep -E '^(check|setup|hold|max|min) ' "$work/$name.txt" | sed 's/^/  /'
  if [[ -n $unexpected ]] && grep -q -E "$unexpected" <<< "$new"; then
    echo "check_timing_model_cases: $name gave a fault matching '$unexpected', which it should not"
    failed=1
  elif [[ $status -ne 0 ]] && grep -q -E "$pattern" <<< "$new"; then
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
session VIEW=model MODEL="$work/shifted.lib"
mv "$folder/model.slow.arcs" "$work/shifted.slow.arcs"
compare shifted "$work/shifted.lib" "$work/shifted.slow.arcs"
status=$?
expect_fault shifted $status "^FAIL max arc clk to clk at $port at 4 fF differs by -3[0-9]\."

# Raise the late clock-to-output tables of one port at the load indices
# that only the highest load reaches, by enough to move its lookup 30 ps.
# The tables' load is the pin's own capacitance plus the port's load. A
# table in which the two highest loads share their pair of indices is left
# as it is.
python3 - "$built" "$work/high_load.lib" "$port" "$shift_ps" $loads <<'EOF'
import re
import sys
source, target, port, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
loads = sorted(float(load) for load in sys.argv[5:])
text = open(source).read()

def group_end(start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit(f"unclosed group at {start}")

def load_index(template):
    start = text.index(f"lu_table_template({template})")
    group = text[start:group_end(start)]
    if "variable_2 : total_output_net_capacitance" not in group:
        raise SystemExit(f"{template} has no load as its second variable")
    return [float(value) for value in re.search(r'index_2\("([^"]*)"\)', group).group(1).split(",")]

pin = text.index(f'pin("{port}")')
pin_end = group_end(pin)
own = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", text[pin:pin_end]).group(1))
for timing in re.finditer(r"timing\(\)\s*\{", text[pin:pin_end]):
    start = pin + timing.start()
    end = group_end(start)
    arc = text[start:end]
    if "timing_type : rising_edge" in arc and "sdf_cond" not in arc:
        break
else:
    raise SystemExit(f"no late clock-to-output arc at {port}")

# Find the first index at or above every lower load, and raise the columns
# past it, which the lower loads never reach
def raise_high_columns(match):
    index = load_index(match.group(2))
    low, high = own + loads[-2], own + loads[-1]
    first = next(column for column, value in enumerate(index) if value >= low)
    upper = max(1, next((column for column, value in enumerate(index) if value >= high), len(index) - 1))
    if upper <= first:
        print(f"check_timing_model_cases: {port} {match.group(1)} left, since {loads[-2]:g} and {loads[-1]:g} fF "
              f"fall between the same load indices")
        return match.group(0)
    weight = (high - index[upper - 1]) / (index[upper] - index[upper - 1])
    step = shift / (weight + (1 - weight) * (upper - 1 > first))
    rows = []
    for row in re.findall(r'"([^"]*)"', match.group(3)):
        values = [float(value) for value in row.split(",")]
        rows.append(",".join(f"{value + (step if column > first else 0):.2f}" for column, value in enumerate(values)))
    print(f"check_timing_model_cases: {port} {match.group(1)} raised by {step:.1f} ps above {index[first]:g} fF, "
          f"{shift:g} ps at {loads[-1]:g} fF")
    raised.append(match.group(1))
    return f'{match.group(1)}({match.group(2)}) {{\n values("' + '",\\\n "'.join(rows) + '");'

raised = []
arc = re.sub(r"(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\((.*?)\);", raise_high_columns, arc, flags=re.S)
if not raised:
    raise SystemExit(f"no table of {port} separates {loads[-2]:g} from {loads[-1]:g} fF")
open(target, "w").write(text[:start] + arc + text[end:])
EOF
session VIEW=model MODEL="$work/high_load.lib"
mv "$folder/model.slow.arcs" "$work/high_load.slow.arcs"
compare high_load "$work/high_load.lib" "$work/high_load.slow.arcs"
status=$?
lower=$(sed 's/ *[^ ]*$//; s/ /|/g' <<< "$loads")
expect_fault high_load $status "^FAIL max arc clk to clk at $port at ${loads##* } fF differs by -(2[5-9]|3[0-5])\." \
  " at ($lower) fF "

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
session VIEW=model MODEL="$work/missing.lib"
mv "$folder/model.slow.arcs" "$work/missing.slow.arcs" 2>/dev/null
compare missing "$work/missing.lib" "$work/missing.slow.arcs"
status=$?
expect_fault missing $status "^FAIL port $port is missing from the model"

# Cut the flat arc list short, as a session that stopped would leave it
head -n -1 "$folder/flat.slow.arcs" > "$work/cut.slow.arcs"
compare cut "$built" "$work/built.slow.arcs" "$work/cut.slow.arcs"
status=$?
expect_fault cut $status "no closing count"

# Spoil one output arc line of the model's list
awk '!done && $3 == "max" { sub(/ clock$/, " clk"); done = 1 } { print }' "$work/built.slow.arcs" > "$work/unparsed.slow.arcs"
compare unparsed "$built" "$work/unparsed.slow.arcs"
status=$?
expect_fault unparsed $status "line not understood: arc [^ ]* max "

# Drop the highest load's arcs from the model's list, with its count set
# to match, as a session that skipped that load would leave it
grep -v -E "^arc [^ ]+ (max|min) [^ ]+ [^ ]+ ${loads##* } " "$work/built.slow.arcs" | grep -v '^arcs ' > "$work/dropped.slow.arcs"
echo "arcs $(wc -l < "$work/dropped.slow.arcs")" >> "$work/dropped.slow.arcs"
compare dropped "$built" "$work/dropped.slow.arcs"
status=$?
expect_fault dropped $status "^FAIL max arc clk to clk at $port at ${loads##* } fF is missing from the model"

exit $failed
