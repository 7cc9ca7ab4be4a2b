#!/bin/sh
# Event log and event producer tests in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/misc/tb/events}
JOBS=${JOBS:-3}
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

# hil_core with the event producers, built from the tree or a changed copy
CORE_FILES=$(cd "$ROOT" && python3 tb/rtl_list.py "$ROOT" rtl/files.f) || { echo "FAIL rtl_list"; exit 1; }

build_core() {
    name=$1; tree=$2
    echo "build $name"
    files=""
    for file in $CORE_FILES; do files="$files $tree/$file"; done
    verilator --binary --timing -Wall -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 -j "$JOBS" \
        --Mdir "$BUILD/$name" -o "$name" --top-module hil_core_events_tb $(ls "$ROOT"/rtl/*/lint.vlt) $files \
        "$ROOT/rtl/sdram/tb/sdram_model.sv" "$ROOT/rtl/sdram/tb/sdram_board.sv" "$ROOT/rtl/events/tb/hil_core_events_tb.sv" \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; touch "$BUILD/build_failed"; }
}

# copy the design with one text replaced, which must occur exactly once
fault() {
    name=$1; file=$2; old=$3; new=$4
    tree="$BUILD/$name.tree"
    rm -rf "$tree"
    for source in $CORE_FILES; do
        mkdir -p "$tree/$(dirname "$source")"
        cp "$ROOT/$source" "$tree/$source"
    done
    python3 - "$tree/$file" "$old" "$new" <<'PYTHON' || { echo "FAIL fault $name: text not found once in $file" >&2; touch "$BUILD/build_failed"; }
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PYTHON
    echo "$tree"
}

epoch_early=$(fault epoch_early rtl/regs/system_regs.sv "!eth_reset_last && !draining) begin" "!eth_reset_last) begin")
no_transfer=$(fault no_transfer rtl/top/hil_core.sv ".transfer_busy(req_valid || transfer_outstanding)," ".transfer_busy(1'b0),")
pll_a_lost=$(fault pll_a_lost rtl/events/core_event_sources.sv "{2'b00, rst_last && core_ran}" "3'b000")
no_rxc=$(fault no_rxc rtl/top/hil_core.sv ".eth_event_toggle(eth_event_toggle)," ".eth_event_toggle(1'b0),")
trigger_line=$(fault trigger_line rtl/top/hil_core.sv "core_events[12] = trigger_event;" "core_events[11] = trigger_event;")
clamp_lane=$(fault clamp_lane rtl/aout/analog_out.sv "clamp_flags[ch] <= clamped[ch / PAIRS];" "clamp_flags[ch] <= clamped[0];")
[ -e "$BUILD/build_failed" ] && exit 1

# one build at a time, each on JOBS threads
for variant in "core $ROOT" "epoch_early $epoch_early" "no_transfer $no_transfer" "pll_a_lost $pll_a_lost" \
               "no_rxc $no_rxc" "trigger_line $trigger_line" "clamp_lane $clamp_lane"; do
    # shellcheck disable=SC2086
    build_core $variant
done
[ -e "$BUILD/build_failed" ] && exit 1

if "$BUILD/core/core" > "$BUILD/core.log" 2>&1; then
    echo "pass core ($(grep -h 'checks passed' "$BUILD/core.log" | sed 's/.*: //'))"
    grep -h "^power_on\|^epoch_order\|^running\|^events" "$BUILD/core.log"
else
    echo "FAIL core"; grep -h -m 8 "FAIL\|Error" "$BUILD/core.log"; FAILED=1
fi
for check in reset_ended pll fallback trip trigger commit clamp busy epoch rxc running; do
    expect_fail "core_negative_$check" "FAIL $check" "$BUILD/core/core" +corrupt=$check
done
expect_fail core_negative_epoch_early "FAIL epoch" "$BUILD/epoch_early/epoch_early"
expect_fail core_negative_no_transfer "FAIL epoch" "$BUILD/no_transfer/no_transfer"
expect_fail core_negative_pll_a_lost "FAIL pll" "$BUILD/pll_a_lost/pll_a_lost"
expect_fail core_negative_no_rxc "FAIL rxc" "$BUILD/no_rxc/no_rxc"
expect_fail core_negative_trigger_line "FAIL trigger" "$BUILD/trigger_line/trigger_line"
expect_fail core_negative_clamp_lane "FAIL clamp" "$BUILD/clamp_lane/clamp_lane"

if [ $FAILED -ne 0 ]; then
    echo "event log unit tests FAILED"
    exit 1
fi
echo "event log unit tests passed"
