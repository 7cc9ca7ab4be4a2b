#!/bin/sh
# Gate capture and machine unit tests in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/gate/tb}
COMMON="$ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/reset_copy.sv $ROOT/rtl/common/domain_reset.sv $ROOT/rtl/common/crossing_side.sv"
GATE=$(sed "s|^|$ROOT/|" "$ROOT/rtl/gate/files.f" | tr '\n' ' ')
FAILED=0

mkdir -p "$BUILD"

build() {
    name=$1; top=$2; shift 2
    echo "build $name"
    verilator --binary --timing --assert -Wall -Wno-fatal -CFLAGS -O2 \
        --Mdir "$BUILD/$name" -o "$name" --top-module "$top" "$@" \
        "$ROOT/rtl/gate/lint.vlt" $COMMON $GATE "$ROOT/rtl/gate/tb/$top.sv" \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; exit 1; }
}

# run a test that must pass
expect_pass() {
    label=$1; shift
    if "$@" > "$BUILD/$label.log" 2>&1; then
        echo "pass $label ($(grep -h 'checks passed' "$BUILD/$label.log" | sed 's/.*: //'))"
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

build gate gate_capture_tb
build gate_early gate_capture_tb -GFIRST_WINDOW=115
build machine machine_unit_tb

GATE_BIN="$BUILD/gate/gate"

# every phase of the gate clock against the core clock, in steps of 1/8 cycle
for phase in 0 833 1666 2500 3333 4166 5000 5833; do
    expect_pass "gate_phase_$phase" "$GATE_BIN" +gate_phase=$phase
done

# each check once on a bad input
for check in sum ports counts shoot incomplete_first alignment locked reg_write reg_read readback read_only \
        unmapped unused_bits frames gate_level trip_levels trip_latency trip_out trip_status trip_held trip_clear \
        tag handshake in_reset incomplete tag_after_reset incomplete_shoot; do
    expect_fail "negative_$check" "FAIL $check" "$GATE_BIN" +corrupt=$check
done
expect_fail negative_active_bank "changed during a window" "$GATE_BIN" +write_active
expect_fail negative_first_window "FAIL alignment" "$BUILD/gate_early/gate_early" +gate_phase=0

expect_pass machine "$BUILD/machine/machine"
for check in machine speed torque reg_write read_only unmapped readback speed_write; do
    expect_fail "negative_machine_$check" "FAIL $check" "$BUILD/machine/machine" +corrupt=$check
done

if [ $FAILED -ne 0 ]; then
    echo "gate unit tests FAILED"
    exit 1
fi
echo "gate unit tests passed"
