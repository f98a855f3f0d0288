#!/bin/bash
# Hold-cell summary failing cases

set -u
summary=$1
tables=$2
work=$3
checks="func.slow func.fast capture.slow capture.fast shift.slow shift.fast flow.slow flow.fast flow_twice.slow flow_twice.fast"
failed=0

# Copy one run's tables, then break the copy
make_case() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp "$tables"/*.csv "$work/$1/"
  rm -f "$work/$1/chains.csv"
}

run_summary() {
  local folder=$work/$1 arguments=""
  for check in $checks; do
    arguments="$arguments --timing $check=$folder/$check.csv"
  done
  for check in before_eco.slow before_eco.fast; do
    arguments="$arguments --before-eco $check=$folder/$check.ends.csv"
  done
  $summary $arguments --chains "$folder/chains.csv" --summary "$folder/summary.rst" > "$work/$1.log" 2>&1
}

expect_failure() {
  local name=$1 says=$2
  if run_summary "$name"; then
    echo "hold_cells_cases: FAIL the $name case passed"
    failed=1
  elif grep -q "$says" "$work/$name.log"; then
    echo "hold_cells_cases: the $name case fails as it should: $(grep '^hold_cells:' "$work/$name.log" | tail -1)"
  else
    echo "hold_cells_cases: FAIL the $name case failed without '$says':"
    tail -5 "$work/$name.log"
    failed=1
  fi
}

# Check the good copy first
echo "hold_cells_cases: running the good copy"
make_case good
if run_summary good; then
  echo "hold_cells_cases: the good copy passes"
else
  echo "hold_cells_cases: FAIL the good copy fails"
  tail -5 "$work/good.log"
  failed=1
fi

# Cut the last 50 cells from one table
make_case cut
head -n -50 "$tables/flow.fast.csv" > "$work/cut/flow.fast.csv"
expect_failure cut "hold cells missing"

# Cut the last line of one table short
make_case short_line
sed -i '$ s/,[^,]*$//' "$work/short_line/shift.fast.csv"
expect_failure short_line "unparsed line"

# Put text where a slack belongs
make_case bad_number
sed -i '2 s/,[^,]*$/,n\/a/' "$work/bad_number/func.slow.csv"
expect_failure bad_number "unparsed number"

# Leave out one table
make_case missing
rm "$work/missing/capture.slow.csv"
expect_failure missing "cannot read"

# Leave out the clock arrivals of the skew check
make_case no_clocks
rm "$work/no_clocks/shift.fast.clocks.csv"
expect_failure no_clocks "cannot read"

# Cut the routed stage's register slack to its header
make_case empty_ends
head -n 1 "$tables/before_eco.fast.ends.csv" > "$work/empty_ends/before_eco.fast.ends.csv"
expect_failure empty_ends "no register pins"

exit $failed
