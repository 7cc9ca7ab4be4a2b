#!/bin/sh
# Event log tests in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/misc/tb/events}
FAILED=0

mkdir -p "$BUILD"
for tool in verilator sed; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# build the testbench against a design file
build() {
    name=$1; design=$2
    echo "build $name"
    verilator --binary --timing --assert -Wall -Wno-fatal -CFLAGS -O2 \
        --Mdir "$BUILD/$name" -o "$name" --top-module event_log_tb \
        "$ROOT/rtl/events/lint.vlt" "$ROOT/rtl/common/sync_bit.sv" "$ROOT/rtl/common/crossing_side.sv" \
        "$design" "$ROOT/rtl/events/tb/event_log_tb.sv" \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; touch "$BUILD/build_failed"; }
}

# run a test that must pass
expect_pass() {
    label=$1; shift
    if "$@" > "$BUILD/$label.log" 2>&1; then
        echo "pass $label ($(grep -h 'checks passed' "$BUILD/$label.log" | sed 's/.*: //'))"
        grep -h "events logged" "$BUILD/$label.log"
    else
        echo "FAIL $label"; grep -h -m 5 "FAIL\|Error" "$BUILD/$label.log"; FAILED=1
    fi
}

# run a test on a bad input, which must fail with the given message
expect_fail() {
    label=$1; pattern=$2; shift 2
    if "$@" > "$BUILD/$label.log" 2>&1; then
        echo "FAIL $label: passed on a bad input"; FAILED=1
    elif grep -q "$pattern" "$BUILD/$label.log"; then
        echo "pass $label (caught: $(grep -h -m 1 "$pattern" "$BUILD/$label.log" | cut -c1-90))"
    else
        echo "FAIL $label: failed without '$pattern'"; tail -3 "$BUILD/$label.log"; FAILED=1
    fi
}

DESIGN="$ROOT/rtl/events/event_log.sv"

# a copy of the design that writes a waiting event with the step of its write
MUTANT="$BUILD/event_log_step_of_write.sv"
sed "s/entry_step = step_last;/entry_step = step_count[39:0];/; s/entry_step = step_before;/entry_step = step_count[39:0];/" \
    "$DESIGN" > "$MUTANT"
if cmp -s "$DESIGN" "$MUTANT"; then
    echo "FAIL the step correction was not found for the mutant"; exit 1
fi

rm -f "$BUILD/build_failed"
build events "$DESIGN" &
build events_step_of_write "$MUTANT" &
wait
[ -e "$BUILD/build_failed" ] && exit 1

expect_pass events "$BUILD/events/events"

# each check once on a bad input
for check in ordering same_cycle overflow full after_full toggles gate_reset trigger register reset answer; do
    expect_fail "negative_$check" "FAIL $check" "$BUILD/events/events" +corrupt=$check
done
expect_fail negative_dropped "FAIL overflow" "$BUILD/events/events" +corrupt=dropped
expect_fail negative_full_dropped "FAIL full.*EVENT_DROPPED" "$BUILD/events/events" +corrupt=full_dropped
expect_fail negative_guard "FAIL phantom" "$BUILD/events/events" +corrupt=guard
expect_fail negative_step "FAIL same_cycle" "$BUILD/events_step_of_write/events_step_of_write"

if [ $FAILED -ne 0 ]; then
    echo "event log unit tests FAILED"
    exit 1
fi
echo "event log unit tests passed"
