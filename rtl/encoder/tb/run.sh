#!/bin/sh
# Encoder emulation tests in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/misc/tb/encoder}
FAILED=0

mkdir -p "$BUILD"
for tool in verilator sed; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# build the testbench against a rate and a lines file
build() {
    name=$1; rate=$2; lines=$3
    echo "build $name"
    verilator --binary --timing --assert -Wall -Wno-fatal -CFLAGS -O2 \
        --Mdir "$BUILD/$name" -o "$name" --top-module encoder_tb \
        "$ROOT/rtl/encoder/lint.vlt" "$ROOT/rtl/common/sync_bit.sv" "$ROOT/rtl/common/crossing_side.sv" \
        "$rate" "$lines" "$ROOT/rtl/encoder/encoder.sv" "$ROOT/rtl/encoder/tb/encoder_tb.sv" \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; touch "$BUILD/build_failed"; }
}

# a copy of one design file with one line changed
mutate() {
    name=$1; source=$2; from=$3; to=$4
    sed "s/$from/$to/" "$source" > "$BUILD/$name.sv"
    if cmp -s "$source" "$BUILD/$name.sv"; then
        echo "FAIL mutant $name: '$from' not found"; exit 1
    fi
}

# run a test that must pass
expect_pass() {
    label=$1; shift
    if "$@" > "$BUILD/$label.log" 2>&1; then
        echo "pass $label ($(grep -h 'checks passed' "$BUILD/$label.log" | sed 's/.*: //'))"
        grep -h "edges against" "$BUILD/$label.log"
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

RATE="$ROOT/rtl/encoder/encoder_rate.sv"
LINES="$ROOT/rtl/encoder/encoder_lines.sv"

mutate wrap_late "$LINES" "last <= {word\[47:32\] - 1'b1, 2'b11};" "last <= {word[47:32], 2'b11};"
mutate double_step "$LINES" "enc_b <= position\[1:0\] == 2'd0 || position\[1:0\] == 2'd1;" \
    "enc_b <= position[1:0] == 2'd0 || position[1:0] == 2'd2;"
mutate runs_in_reset "$LINES" "if (rst_gate || gate_clear) begin" "if (1'b0) begin"
mutate constant_off "$RATE" "24'd9556935" "24'd9652504"
mutate no_clamp "$RATE" "rate_magnitude > 38'h7FFF_FFFF ?" "1'b0 ?"

rm -f "$BUILD/build_failed"
build encoder "$RATE" "$LINES" &
build wrap_late "$RATE" "$BUILD/wrap_late.sv" &
build double_step "$RATE" "$BUILD/double_step.sv" &
wait
build runs_in_reset "$RATE" "$BUILD/runs_in_reset.sv" &
build constant_off "$BUILD/constant_off.sv" "$LINES" &
build no_clamp "$BUILD/no_clamp.sv" "$LINES" &
wait
[ -e "$BUILD/build_failed" ] && exit 1

expect_pass encoder "$BUILD/encoder/encoder"

# each check once on a bad input
for check in rate direction zero disabled register answer reset; do
    corruption=$check
    [ "$check" = rate ] && corruption=constant
    expect_fail "negative_$check" "FAIL $check" "$BUILD/encoder/encoder" +corrupt=$corruption
done
expect_fail negative_index "FAIL index" "$BUILD/wrap_late/wrap_late"
expect_fail negative_quadrature "FAIL quadrature" "$BUILD/double_step/double_step"
expect_fail negative_gate_reset "FAIL gate_reset" "$BUILD/runs_in_reset/runs_in_reset"
expect_fail negative_edge_rate "FAIL forward" "$BUILD/constant_off/constant_off"
expect_fail negative_clamp "FAIL clamp" "$BUILD/no_clamp/no_clamp"

if [ $FAILED -ne 0 ]; then
    echo "encoder unit tests FAILED"
    exit 1
fi
echo "encoder unit tests passed"
