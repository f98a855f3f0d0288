#!/usr/bin/env bash
# Random idle fields on a block that takes and counts the rn_store of invalid slots
set -uo pipefail
cd "$(dirname "$0")/.."

case_dir=${CASE_DIR:-build/idle_field_case}
run=${IDLE_RUN:-test=forward}
copy=$case_dir/rtl/sq_dispatch.sv
originals=("store_total      = store_total + SlotCountWidth'(input_valid[k] && input_store[k]);"
           ".enable      (rn_valid[k]),")
mutations=("store_total      = store_total + SlotCountWidth'(input_store[k]);"
           ".enable      (1'b1),")

# Copy the rename stage with the store count of a slot taken from rn_store alone and the slot's
# input registers open in every cycle, so that an invalid slot with rn_store at 1 moves the SQ
# tail and the positions of the next groups
mkdir -p "$case_dir/rtl"
source_text=$(< rtl/sq_dispatch.sv)
for index in "${!originals[@]}"; do
  original=${originals[$index]}
  mutated=${mutations[$index]}
  if [[ $(grep -cF "$original" rtl/sq_dispatch.sv) -ne 1 ]]; then
    echo "idle_field_case: FAIL, '$original' is not in rtl/sq_dispatch.sv once"
    exit 1
  fi
  source_text=${source_text/"$original"/"$mutated"}
done
printf '%s\n' "$source_text" > "$copy"
for index in "${!originals[@]}"; do
  if grep -qF "${originals[$index]}" "$copy" || ! grep -qF "${mutations[$index]}" "$copy"; then
    echo "idle_field_case: FAIL, '${originals[$index]}' in $copy was not changed"
    exit 1
  fi
done
echo "idle_field_case: rename stage copied to $copy with rn_store counted without rn_valid and taken in every cycle"

# Build the bench on the copy
rtl_files="rtl/sq_pkg.sv"
for file in $(ls rtl/*.sv | sort); do
  case $file in
    rtl/sq_pkg.sv) ;;
    rtl/sq_dispatch.sv) rtl_files="$rtl_files $copy" ;;
    *) rtl_files="$rtl_files $file" ;;
  esac
done
rtl_files="$rtl_files $(ls rtl/macros/*.sv | sort | paste -sd ' ')"
echo "idle_field_case: building the bench in $case_dir"
if ! make --no-print-directory sim-build BENCH_DIR="$case_dir" BENCH_RTL="$rtl_files" "$@"; then
  echo "idle_field_case: FAIL, the bench did not build on the copy"
  exit 1
fi
binary=$case_dir/verilator/obj/tb

# Run a test that leaves idle fields at 0; the copy must pass it
mkdir -p "$case_dir/logs"
control=$case_dir/logs/test=workload.log
echo "idle_field_case: running +test=workload, whose idle fields stay at 0, log in $control"
timeout 300 "$binary" +test=workload +period_ns=0.952 > "$control" 2>&1
status=$?
if [[ $status -ne 0 || $(grep -v '^- ' "$control" | tail -1) != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$control"; then
  echo "idle_field_case: FAIL, the copy fails +test=workload (exit $status), so a failure below would not come from the idle fields"
  grep "BENCH FAIL" "$control" | head -3
  exit 1
fi
echo "idle_field_case: +test=workload passes on the copy"

# Run a test with random idle fields; the copy must fail it on a check of the bench
log=$case_dir/logs/$run.log
args=$(echo "$run" | tr ',' ' ' | sed 's/[^ ]*/+&/g')
echo "idle_field_case: running $args with random idle fields, log in $log"
timeout 300 "$binary" $args +period_ns=0.952 > "$log" 2>&1
status=$?
failures=$(grep -c "^BENCH FAIL cycle" "$log")
grep "^BENCH FAIL cycle" "$log" | head -3
if [[ $status -ne 0 && $status -ne 124 && $failures -gt 0 ]] && grep -q "^BENCH FAIL " "$log" &&
   [[ $(grep -v '^- ' "$log" | tail -1) != "BENCH PASS" ]]; then
  first=$(grep -m1 "^BENCH FAIL cycle" "$log" | sed 's/^BENCH FAIL cycle [0-9]*: //')
  echo "idle_field_case: PASS, $args failed with $failures check failures, first: $first"
  exit 0
fi
echo "idle_field_case: FAIL, $args ended with exit $status and $failures check failures on the copy"
exit 1
