#!/bin/sh
set -eu

# Limits
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/murphi"
threads=4
limit=300
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }

# Copy a model with some constants changed, e.g. RUN_TAGS=2
variant() {
    model=$1
    name=$2
    shift 2
    cp "$root/murphi/$model.m" "$out/$name.m"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        grep -q "^  $key: " "$out/$name.m" || { echo "$name: no constant $key"; exit 1; }
        sed -i "s/^\(  $key: \)[0-9]*;/\1$value;/" "$out/$name.m"
    done
}

# Build and check one model, 0 when no error is found
check() {
    name=$1
    rumur -q --threads "$threads" --pack-state off --deadlock-detection stuck \
        "$out/$name.m" -o "$out/$name.c"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
    start=$(date +%s)
    status=0
    timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        echo "$name: TIMEOUT after ${limit} s"
        return 2
    fi
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        echo "$name: no error, ${states:-?} states, ${seconds} s"
        return 0
    fi
    if [ "$status" -eq 0 ] || ! grep -q "error(s) found" "$out/$name.log"; then
        echo "$name: verifier did not finish (status $status)"
        return 2
    fi
    reason=$(sed -n '/error trace for the error/{n;n;p;}' "$out/$name.log" | sed 's/^[[:space:]]*//')
    echo "$name: error after ${states:-?} states, ${seconds} s: $reason"
    return 1
}

failed=0

# Models that must pass
pass() {
    check "$1" || { failed=1; echo "FAIL $1"; }
}

# Bad inputs that must be caught
catch() {
    status=0
    check "$1" || status=$?
    if [ "$status" -ne 1 ]; then
        failed=1
        echo "FAIL $1 was expected to find an error"
    fi
}

# MESSAGE MODEL
variant order_msg msg_one_slot
pass msg_one_slot
variant order_msg msg_two_slots SLOTS=2 WRITES=2
pass msg_two_slots
variant order_msg msg_close_unexpected EMPTY_CLOSE_RETURNS=0
catch msg_close_unexpected
variant order_msg msg_deadline_length SLOTS=2 WRITES=2 DEADLINE_BY_POSITION=0
catch msg_deadline_length

# CYCLE MODEL
variant order_cycle cycle
pass cycle
variant order_cycle cycle_segment_lag SEGMENT_DELAY=2
pass cycle_segment_lag
variant order_cycle cycle_narrow_tag RUN_TAGS=2
catch cycle_narrow_tag
variant order_cycle cycle_no_bypass RETIRE_BYPASS=0
catch cycle_no_bypass
variant order_cycle cycle_no_lag HEAD_LAG=0
catch cycle_no_lag
variant order_cycle cycle_no_scan_cancel SCAN_CANCEL=0
catch cycle_no_scan_cancel

if [ "$failed" -ne 0 ]; then
    echo "murphi: FAILED"
    exit 1
fi
echo "murphi: all models pass, all bad inputs caught"
