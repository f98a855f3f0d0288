#!/usr/bin/env bash
# Model checks of the store queue protocol
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL: rumur is not installed"; exit 1; }
command -v cc >/dev/null || { echo "FAIL: no C compiler"; exit 1; }

echo "model checker: $(rumur --version 2>&1 | head -1), $threads threads, $limit s limit per run"

failures=0
summary="$out/summary.txt"
printf '%-24s %-6s %-6s %12s %8s  %s\n' run expect result states seconds message > "$summary"

# Run one model: name, model file, pass or fail, expected message, NAME=VALUE...
# MODEL_ONLY=regex runs only the matching names.
check() {
    local name=$1 model=$2 expect=$3 message=$4
    shift 4
    local source="$out/$name.m" log="$out/$name.log"
    if [ -n "${MODEL_ONLY:-}" ] && ! [[ $name =~ $MODEL_ONLY ]]; then
        return
    fi

    # apply the constant overrides, and make sure each one took
    cp "$here/$model" "$source"
    local setting key value
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        sed -E -i "s/^(\s*$key\s*:\s*)[^;]+;/\1$value;/" "$source"
        if ! grep -Eq "^\s*$key\s*:\s*$value;" "$source"; then
            echo "FAIL $name: constant $key not found in $model"
            failures=$((failures + 1))
            return
        fi
    done

    echo "== $name ($model${*:+, $*}), expected to $expect"
    rumur --quiet --threads $threads --deadlock-detection stuck \
        --output "$out/$name.c" "$source"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    local status=0 start end
    start=$(date +%s)
    timeout $limit "$out/$name" > "$log" 2>&1 || status=$?
    end=$(date +%s)

    local states result found
    states=$(sed -nE 's/^\s*([0-9]+) states, .*/\1/p' "$log" | tail -1)
    found=$(grep -A2 'error trace for the error' "$log" | sed -n '3p' \
        | sed -E 's/^\s+//; s/^Assertion failed: \S+: //' || true)
    if [ $status -eq 124 ]; then
        result=timeout
    elif grep -q 'No error found' "$log" && [ $status -eq 0 ]; then
        result=pass
    elif grep -q 'error(s) found' "$log"; then
        result=fail
    else
        result=broken
    fi

    local verdict=ok
    if [ "$result" != "$expect" ]; then
        verdict=WRONG
    elif [ "$expect" = fail ] && ! grep -Eq "$message" "$log"; then
        verdict=WRONG
    fi
    printf '%-24s %-6s %-6s %12s %8s  %s\n' "$name" "$expect" "$result" \
        "${states:--}" $((end - start)) "${found:-}" >> "$summary"
    echo "   $result in $((end - start)) s, ${states:-no} states${found:+: $found}"
    if [ $verdict != ok ]; then
        echo "FAIL $name: expected $expect${message:+ ($message)}, got $result; see $log"
        failures=$((failures + 1))
    fi
}

# Message model: the design, in three cuts
check msg_violation   sq_message.m pass "" BRANCH_FLUSH=false
check msg_branch      sq_message.m pass "" CHECK_PROGRESS=false
check msg_branch_two  sq_message.m pass "" OPS=2

# Message model: each protection removed
small="BRANCH_FLUSH=false CHECK_PROGRESS=false"
check msg_no_violation  sq_message.m fail "differs from sequential" $small CHECK_VIOLATION=false
check msg_no_two_store  sq_message.m fail "differs from sequential" $small REPLAY_TWO_STORES=false
check msg_no_data_wait  sq_message.m fail "differs from sequential" $small REPLAY_NO_DATA=false
check msg_early_retire  sq_message.m fail "retired load|differs from sequential" $small RETIRE_AFTER_CHECK=false
check msg_early_free    sq_message.m fail "differs from sequential" $small SEARCH_TILL_CACHED=false
check msg_no_lq_squash  sq_message.m fail "squashed|reused entry|does not expect" $small SQUASH_LOADS=false
check msg_early_reuse   sq_message.m fail "reused entry" $small QUIET_BEFORE_REUSE=false

# Pipeline model: the design, in three cuts
search="PREDICT=false BRANCH_FLUSH=false CHECK_PROGRESS=false LQ_DEPTH=2"
rename="LOADS=false CHECK_PROGRESS=false"
check pipe_search   sq_pipeline.m pass "" $search
check pipe_rename   sq_pipeline.m pass "" $rename
check pipe_progress sq_pipeline.m pass "" LOADS=false PREDICT=false

# Pipeline model: each protection removed
check pipe_write_lead   sq_pipeline.m fail "sequential" $search WRITE_LEAD=0 CHECK_OUTCOME=false
check pipe_macro_lag    sq_pipeline.m fail "before the (macro )?write" $search MACRO_LAG=2
check pipe_stage2_kill  sq_pipeline.m fail "LFST names" $rename UNKILLED_STAGE=2 CHECK_RESPONSES=false
check pipe_stage3_kill  sq_pipeline.m fail "squashed op after the flush" $rename UNKILLED_STAGE=3
check pipe_stage4_kill  sq_pipeline.m fail "squashed op after the flush" $rename UNKILLED_STAGE=4
check pipe_early_free   sq_pipeline.m fail "sequential" $search SEARCH_WINDOW=0 CHECK_OUTCOME=false
check pipe_short_window sq_pipeline.m fail "differs from the interface" $search SEARCH_WINDOW=3
check pipe_early_commit sq_pipeline.m fail "retired load|sequential" $search COMMIT_MIN=5
check pipe_late_request sq_pipeline.m fail "reused" $search LATE_LAST=3
check pipe_early_rename sq_pipeline.m fail "did not squash|did not expect" $rename RENAME_BLACKOUT=0

# rn_ready never lets a load see a full SQ, so this run renames past it
past="PREDICT=false BRANCH_FLUSH=false CHECK_PROGRESS=false RENAME_PAST_READY=true CHECK_READY=false"
check pipe_full_age     sq_pipeline.m fail "differs from the interface|sequential" $past FULL_QUEUE_AGE=false

# Pipeline model: each part of the rn_ready rule removed
check pipe_ready_frees  sq_pipeline.m fail "rn_ready differs from the interface" $rename READY_FREES=false
check pipe_ready_input  sq_pipeline.m fail "allocation over a live" $rename READY_INPUT=false CHECK_READY=false
check pipe_ready_early  sq_pipeline.m fail "allocation over a live" $rename READY_FREE=0 CHECK_READY=false
check pipe_ready_late   sq_pipeline.m fail "rn_ready differs from the interface" $rename READY_FREE=2

# Pipeline model: the margin of three rules, which pass one step looser,
# and rn_ready without the frees of the cycle, which only costs throughput
check pipe_margin_macro  sq_pipeline.m pass "" $past MACRO_LAG=1
check pipe_margin_late   sq_pipeline.m pass "" $past LATE_LAST=2
check pipe_margin_rename sq_pipeline.m pass "" $rename RENAME_BLACKOUT=1
check pipe_margin_frees  sq_pipeline.m pass "" $rename READY_FREES=false CHECK_READY=false

echo
cat "$summary"
if [ $failures -ne 0 ]; then
    echo "model checks: $failures FAILED"
    exit 1
fi
echo "model checks: all passed"
