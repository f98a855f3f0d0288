# Steps of the bench's failing cases

# Take the bench folder from the arguments, which go to make
bench_dir=build/bench
for argument in "$@"; do
  [[ $argument == BENCH_DIR=* ]] && bench_dir=${argument#BENCH_DIR=}
done

# Build the bench, or stop the case: NAME, then the arguments for make
build_bench() {
  local name=$1
  shift
  echo "$name: building the bench in $bench_dir"
  if ! make --no-print-directory sim-build "$@"; then
    echo "$name: FAIL, the bench did not build"
    exit 1
  fi
}

# Run the bench into LOG and count the lines of MESSAGE and the other failures:
# NAME, LOG, MESSAGE, then the run's plusargs. Sets status, fired and others.
run_case() {
  local name=$1 log=$2 message=$3
  shift 3
  mkdir -p "$(dirname "$log")"
  echo "$name: running $*, log in $log"
  timeout 300 "$bench_dir/verilator/obj/tb" "$@" +period_ns=0.952 > "$log" 2>&1
  status=$?
  fired=$(grep -c "$message" "$log")
  others=$(grep "^BENCH FAIL cycle" "$log" | grep -vc "$message")
}
