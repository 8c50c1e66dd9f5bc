#!/bin/sh
# Usage: model/murphi/run.sh [BUILD_DIR]
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-$source_dir/../../build/model/murphi}
threads=${MURPHI_THREADS:-3}
limit=300
status=0

mkdir -p "$build_dir" || exit 1
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

# BUILD AND RUN ONE MODEL
# check NAME SOURCE EXPECT: EXPECT is "pass", or the message the run must fail with
check() {
    name=$1
    source=$2
    expect=$3
    log=$build_dir/$name.log

    # A planted fault can break more than one property, and with several threads the
    # first one reported depends on their timing, so its run takes one thread.
    run_threads=$threads
    [ "$expect" = pass ] || run_threads=1
    if ! rumur --deadlock-detection off --threads "$run_threads" --output "$build_dir/$name.c" "$source" \
         >"$build_dir/$name.rumur.log" 2>&1; then
        echo "FAIL: $name does not translate (see $build_dir/$name.rumur.log)"
        status=1
        return
    fi
    if ! cc -O2 -mcx16 -pthread -o "$build_dir/$name" "$build_dir/$name.c"; then
        echo "FAIL: $name does not compile"
        status=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$build_dir/$name" >"$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log" | tail -1)

    if [ "$code" -eq 124 ]; then
        echo "FAIL: $name ran past $limit s"
        status=1
    elif [ "$expect" = pass ]; then
        if [ "$code" -eq 0 ] && grep -q "No error found" "$log"; then
            echo "PASS: $name, $states, ${seconds} s"
        else
            echo "FAIL: $name, exit $code, see $log"
            grep -A2 "error trace for" "$log" | sed -n 3p
            status=1
        fi
    else
        if [ "$code" -ne 0 ] && grep -q "error(s) found" "$log" && grep -qF "$expect" "$log"; then
            echo "PASS: $name fails as it must ($expect), $states, ${seconds} s"
        else
            echo "FAIL: $name was expected to fail with \"$expect\", exit $code, see $log"
            status=1
        fi
    fi
}

# variant NAME SOURCE 'CONSTANT: VALUE' 'CONSTANT: NEW' writes a copy with one constant changed
variant() {
    sed "s/^  $3;/  $4;/" "$2" >"$build_dir/$1.m"
    if ! grep -q "^  $4;" "$build_dir/$1.m"; then
        echo "FAIL: $1 could not set $4"
        status=1
        return 1
    fi
}

# MODELS
check link_replay "$source_dir/link_replay.m" pass
check link_egress "$source_dir/link_egress.m" pass
check partition_pipeline "$source_dir/partition_pipeline.m" pass

# Values of 0 and 1 make the sums differ from the counts, at three keys and three rows.
# The cover list is cut off, because a set-full refusal needs four keys.
variant partition_pipeline_sums "$source_dir/partition_pipeline.m" "VALUE_MAX: 0" "VALUE_MAX: 1" &&
    sed -i -e "s/^  KEYS: 4;/  KEYS: 3;/" -e "s/^  ROWS: 4;/  ROWS: 3;/" -e '/^-- REACHED/,$d' \
        "$build_dir/partition_pipeline_sums.m" &&
    check partition_pipeline_sums "$build_dir/partition_pipeline_sums.m" pass

# PLANTED FAULTS
# Each variant restores a rule of the plan as first written, or breaks a rule the plan
# states, and must fail.
link=$source_dir/link_replay.m
egress=$source_dir/link_egress.m
pipeline=$source_dir/partition_pipeline.m

variant link_epoch_reset "$link" "RESET_CLEARS_EPOCH: false" "RESET_CLEARS_EPOCH: true" &&
    check link_epoch_reset "$build_dir/link_epoch_reset.m" "batch of a stale epoch committed"
variant link_window_3 "$link" "WINDOW: 2" "WINDOW: 3" &&
    check link_window_3 "$build_dir/link_window_3.m" "ACK of a batch never sent"
variant egress_epoch_reset "$egress" "TX_RESET_CLEARS_EPOCH: false" "TX_RESET_CLEARS_EPOCH: true" &&
    check egress_epoch_reset "$build_dir/egress_epoch_reset.m" "sender freed a batch that was not committed"
variant egress_epoch_reuse "$egress" "LEARN_EPOCH: true" "LEARN_EPOCH: false" &&
    check egress_epoch_reuse "$build_dir/egress_epoch_reuse.m" "sender freed a batch that was not committed"
variant egress_far_end_forgets "$egress" "FAR_END_FORGETS_EPOCH: false" "FAR_END_FORGETS_EPOCH: true" &&
    check egress_far_end_forgets "$build_dir/egress_far_end_forgets.m" "record batch delivered twice or out of order"
variant egress_lost_outstanding "$egress" "LOST_WHILE_OPEN: true" "LOST_WHILE_OPEN: false" &&
    check egress_lost_outstanding "$build_dir/egress_lost_outstanding.m" "the last query completes at both ends"
variant pipeline_corrected_write_back "$pipeline" "WRITE_BACK_USED: true" "WRITE_BACK_USED: false" &&
    check pipeline_corrected_write_back "$build_dir/pipeline_corrected_write_back.m" \
        "outcome differs from the reference"
variant pipeline_history_depth_1 "$pipeline" "HISTORY_DEPTH: 2" "HISTORY_DEPTH: 1" &&
    check pipeline_history_depth_1 "$build_dir/pipeline_history_depth_1.m" \
        "outcome differs from the reference"
variant pipeline_history_at_write "$pipeline" "HISTORY_AT_DECISION: true" "HISTORY_AT_DECISION: false" &&
    check pipeline_history_at_write "$build_dir/pipeline_history_at_write.m" \
        "outcome differs from the reference"
variant pipeline_no_payload_bypass "$pipeline" "PAYLOAD_BYPASS: true" "PAYLOAD_BYPASS: false" &&
    check pipeline_no_payload_bypass "$build_dir/pipeline_no_payload_bypass.m" \
        "row used a payload"

exit $status
