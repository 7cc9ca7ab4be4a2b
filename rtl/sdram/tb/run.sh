#!/bin/sh
# SDRAM controller tests in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/sdram/tb}
TB="$ROOT/rtl/sdram/tb"
SOURCES="$ROOT/rtl/sdram/sdram_controller.sv $TB/sdram_model.sv $TB/sdram_board.sv $TB/sdram_controller_tb.sv"
FAILED=0

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
mkdir -p "$BUILD"

# build one variant of the testbench, parameters as -G options
build() {
    name=$1; shift
    echo "build $name"
    verilator --binary --timing -Wall -Wno-fatal -CFLAGS -O2 \
        --Mdir "$BUILD/$name" -o "$name" --top-module sdram_controller_tb "$@" \
        "$ROOT/rtl/sdram/lint.vlt" $SOURCES \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; FAILED=1; }
}

# build the testbench against a changed copy of the controller
build_design() {
    name=$1; design=$2
    echo "build $name"
    verilator --binary --timing -Wall -Wno-fatal -CFLAGS -O2 \
        --Mdir "$BUILD/$name" -o "$name" --top-module sdram_controller_tb \
        "$ROOT/rtl/sdram/lint.vlt" "$design" "$TB/sdram_model.sv" "$TB/sdram_board.sv" "$TB/sdram_controller_tb.sv" \
        > "$BUILD/$name.build.log" 2>&1 || { echo "FAIL build $name, see $BUILD/$name.build.log"; FAILED=1; }
}

# run a test that must pass
expect_pass() {
    label=$1; shift
    if "$@" > "$BUILD/$label.log" 2>&1 && grep -q "^PASS" "$BUILD/$label.log"; then
        echo "pass $label: $(grep -h -m 1 '^rates\|^saturate\|^write_read\|^reset' "$BUILD/$label.log" | cut -c1-110)"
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

build good
build short_rcd -GT_RCD=1
build short_rp -GT_RP=1
build short_ras -GT_RAS=3
build short_rc -GT_RC=4 -GT_RAS=3 -GT_RCD=2 -GT_RP=2
build short_rfc -GT_RFC=5
build short_wr -GT_WR=1
build short_mrd -GT_MRD=1
build cl3 -GCAS_LATENCY=3
build late_capture -GCAPTURE_STAGE=5
build slow_refresh -GREFRESH_INTERVAL=900
build short_init -GINIT_CYCLES=5000

# A precharge counter that starts a cycle ahead waits two cycles for tRP,
# which the part's 20 ns allow at 100 MHz and only the controller's budget
# of three refuses.
EARLY="$BUILD/sdram_controller_precharge_early.sv"
sed "s/since_precharge <= init_precharge || close_row ? 4'd1 :/since_precharge <= init_precharge || close_row ? 4'd2 :/" \
    "$ROOT/rtl/sdram/sdram_controller.sv" > "$EARLY"
if cmp -s "$EARLY" "$ROOT/rtl/sdram/sdram_controller.sv"; then
    echo "FAIL the precharge counter statement was not found in the controller"; FAILED=1
fi
build_design precharge_early "$EARLY"

GOOD="$BUILD/good/good"
[ -x "$GOOD" ] || { echo "sdram controller tests FAILED"; exit 1; }

# the tests
expect_pass write_read "$GOOD" +test=write_read
expect_pass rates "$GOOD" +test=rates
expect_pass saturate "$GOOD" +test=saturate
expect_pass refresh_load "$GOOD" +test=refresh_load
expect_pass reset "$GOOD" +test=reset

# each check once on a bad input
expect_fail negative_tRCD "FAIL sdram tRCD" "$BUILD/short_rcd/short_rcd" +test=write_read
expect_fail negative_tRP "FAIL sdram tRP" "$BUILD/short_rp/short_rp" +test=write_read
expect_fail negative_tRAS "FAIL sdram tRAS" "$BUILD/short_ras/short_ras" +test=write_read
expect_fail negative_tRC "FAIL sdram tRC" "$BUILD/short_rc/short_rc" +test=write_read
expect_fail negative_tRFC "FAIL sdram tRFC" "$BUILD/short_rfc/short_rfc" +test=write_read
expect_fail negative_tWR "FAIL sdram tWR" "$BUILD/short_wr/short_wr" +test=write_read
expect_fail negative_tMRD "FAIL sdram tMRD" "$BUILD/short_mrd/short_mrd" +test=reset
expect_fail negative_CL "FAIL sdram CL" "$BUILD/cl3/cl3" +test=write_read
expect_fail negative_read_capture "FAIL data" "$BUILD/late_capture/late_capture" +test=write_read
expect_fail negative_refresh "FAIL sdram refresh" "$BUILD/slow_refresh/slow_refresh" +test=refresh_load
expect_fail negative_init "FAIL sdram init" "$BUILD/short_init/short_init" +test=write_read
expect_fail negative_budget "FAIL sdram budget" "$BUILD/precharge_early/precharge_early" +test=write_read
expect_fail negative_bus "FAIL sdram bus" "$GOOD" +test=write_read +corrupt=bus
expect_fail negative_data "FAIL data" "$GOOD" +test=write_read +corrupt=sdram_data
expect_fail negative_expected "FAIL data" "$GOOD" +test=write_read +corrupt=expected
expect_fail negative_rate "FAIL rate" "$GOOD" +test=rates +corrupt=slow_port
expect_fail negative_saturate "FAIL rate" "$GOOD" +test=saturate +corrupt=slow_port

if [ $FAILED -ne 0 ]; then
    echo "sdram controller tests FAILED"
    exit 1
fi
echo "sdram controller tests passed"
