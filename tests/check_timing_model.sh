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
python3 tests/edit_timing_model.py shift "$built" "$work/shifted.lib" "$port" --shift "$shift_ps"
session VIEW=model MODEL="$work/shifted.lib"
mv "$folder/model.slow.arcs" "$work/shifted.slow.arcs"
compare shifted "$work/shifted.lib" "$work/shifted.slow.arcs"
status=$?
expect_fault shifted $status "^FAIL max arc clk to clk at $port at 4 fF differs by -3[0-9]\."

# Raise the late clock-to-output tables of one port at the load indices
# that only the highest load reaches, by enough to move its lookup 30 ps.
# The tables' load is the pin's own capacitance plus the port's load. A
# table in which the two highest loads share their pair of indices is left
# as it is, and a port with no other table can't take the edit: the case
# then takes the first output of the model, in its order, that can.
high_port=""
for candidate in "$port" $(awk '/pin\("/ { name = $1; sub(/^pin\("/, "", name); sub(/"\).*/, "", name) }
                               /direction : output/ { print name }' "$built"); do
  if python3 tests/edit_timing_model.py high-load "$built" "$work/high_load.lib" "$candidate" \
       --shift "$shift_ps" --loads $loads > "$work/high_load.edit" 2>&1; then
    high_port=$candidate
    break
  fi
done
cat "$work/high_load.edit"
if [[ -z $high_port ]]; then
  echo "check_timing_model_cases: high_load: no output of the model has a table that separates the two highest loads"
  failed=1
else
  echo "check_timing_model_cases: high_load edits $high_port"
  session VIEW=model MODEL="$work/high_load.lib"
  mv "$folder/model.slow.arcs" "$work/high_load.slow.arcs"
  compare high_load "$work/high_load.lib" "$work/high_load.slow.arcs"
  status=$?
  lower=$(sed 's/ *[^ ]*$//; s/ /|/g' <<< "$loads")
  expect_fault high_load $status "^FAIL max arc clk to clk at $high_port at ${loads##* } fF differs by -(2[5-9]|3[0-5])\." \
    " at ($lower) fF "
fi

# Leave one port out of the model
python3 tests/edit_timing_model.py remove "$built" "$work/missing.lib" "$port"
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
