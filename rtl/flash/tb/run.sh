#!/bin/sh
# Flash controller tests in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/misc/tb/flash}
FAILED=0

mkdir -p "$BUILD"
for tool in verilator sed; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# build the testbench against a design file, with parameter overrides
build() {
    name=$1; design=$2; shift 2
    echo "build $name"
    verilator --binary --timing --assert -Wall -Wno-fatal -CFLAGS -O2 \
        --Mdir "$BUILD/$name" -o "$name" --top-module flash_controller_tb "$@" \
        "$ROOT/rtl/flash/lint.vlt" "$design" \
        "$ROOT/rtl/flash/tb/spi_flash_model.sv" "$ROOT/rtl/flash/tb/flash_controller_tb.sv" \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; touch "$BUILD/build_failed"; }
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

DESIGN="$ROOT/rtl/flash/flash_controller.sv"

# a copy of the design that keeps CS low through a reset
MUTANT="$BUILD/flash_controller_cs_held.sv"
sed 's/^            flash_cs_n <= 1.b1;$/            flash_cs_n <= flash_cs_n;/' "$DESIGN" > "$MUTANT"
if cmp -s "$DESIGN" "$MUTANT"; then
    echo "FAIL the reset line of flash_cs_n was not found for the mutant"; exit 1
fi

# three builds at a time
rm -f "$BUILD/build_failed"
build flash "$DESIGN" &
build flash_timeout "$DESIGN" -GPOLL_LIMIT=1000 &
build flash_no_timeout "$DESIGN" -GPOLL_LIMIT=100000000 &
wait
build flash_golden_open "$DESIGN" -GWRITABLE_END=24\'h800000 &
build flash_short_deselect "$DESIGN" -GDESELECT_CYCLES=4 &
build flash_cs_held "$MUTANT" &
wait
[ -e "$BUILD/build_failed" ] && exit 1

expect_pass flash "$BUILD/flash/flash"
expect_pass flash_timeout "$BUILD/flash_timeout/flash_timeout" +timeout

# each check once on a bad input
expect_fail negative_readback "FAIL readback" "$BUILD/flash/flash" +corrupt=memory
expect_fail negative_erase "FAIL erase" "$BUILD/flash/flash" +corrupt=erase
expect_fail negative_id "FAIL id" "$BUILD/flash/flash" +corrupt=id
expect_fail negative_bus "FAIL bus" "$BUILD/flash/flash" +corrupt=bus
for check in program short no_enable writable status answer read; do
    expect_fail "negative_$check" "FAIL $check" "$BUILD/flash/flash" +corrupt=$check
done
expect_fail negative_busy "controller stayed busy" "$BUILD/flash/flash" +corrupt=busy
expect_fail negative_protect "FAIL protect" "$BUILD/flash_golden_open/flash_golden_open"
expect_fail negative_deselect "FAIL pins" "$BUILD/flash_short_deselect/flash_short_deselect"
expect_fail negative_sck "FAIL pins" "$BUILD/flash/flash" +corrupt=slow_part
expect_fail negative_timeout "FAIL timeout" "$BUILD/flash_no_timeout/flash_no_timeout" +timeout
expect_fail negative_reset "FAIL reset" "$BUILD/flash_cs_held/flash_cs_held"

if [ $FAILED -ne 0 ]; then
    echo "flash unit tests FAILED"
    exit 1
fi
echo "flash unit tests passed"
