#!/bin/sh
# MAC unit bench in Verilator, then every check on a bad input
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${ETH_TB_BUILD:-$ROOT/build/eth/tb}
TB=$ROOT/rtl/eth/tb
FAILED=0
mkdir -p "$BUILD"

for tool in verilator g++ make; do
    command -v "$tool" >/dev/null 2>&1 || { echo "FAIL: $tool not found"; exit 1; }
done

COMMON="$ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/reset_copy.sv $ROOT/rtl/common/domain_reset.sv \
$ROOT/rtl/common/crossing_side.sv $ROOT/rtl/common/clock_monitor.sv $ROOT/rtl/top/hil_resets.sv"
ETH=$(sed "s|^|$ROOT/|" "$ROOT/rtl/eth/files.f" | tr '\n' ' ')

echo "build mac_tests"
verilator --cc --exe --build -j 3 -O2 -Wall -Wno-fatal --top-module mac_tb_top \
    -CFLAGS "-O2 -std=c++17 -I$TB" --Mdir "$BUILD/mac_tests" -o mac_tests \
    "$ROOT/rtl/eth/lint.vlt" "$ROOT/rtl/top/lint.vlt" $COMMON $ETH "$TB/mac_tb_top.sv" "$TB/mac_tests.cpp" \
    > "$BUILD/mac_tests.build.log" 2>&1 || { echo "FAIL build mac_tests, see $BUILD/mac_tests.build.log"; exit 1; }
BENCH=$BUILD/mac_tests/mac_tests

echo "run mac_tests"
if "$BENCH" > "$BUILD/mac.log" 2>&1; then
    echo "pass mac ($(tail -n 1 "$BUILD/mac.log"))"
else
    echo "FAIL mac"; grep -h -m 8 "FAIL" "$BUILD/mac.log"; tail -n 1 "$BUILD/mac.log"; FAILED=1
fi

for check in reset_release phy_reset reset_values reg_error mdio_write mdio_read mdio_no_phy mdio_busy \
             mdc_timing phy_control tx_ctl arp arp_other icmp udp_rx udp_tx crc_drop filter settings stream \
             eth_reset rx_stop; do
    log="$BUILD/mac_negative_$check.log"
    if "$BENCH" --corrupt="$check" > "$log" 2>&1; then
        echo "FAIL mac_negative_$check: passed on a bad input"; FAILED=1
    elif grep -q "^FAIL $check " "$log"; then
        echo "pass mac_negative_$check (caught: $(grep -h -m 1 "^FAIL $check " "$log" | cut -c1-80))"
    else
        echo "FAIL mac_negative_$check: failed without 'FAIL $check'"; tail -n 3 "$log"; FAILED=1
    fi
done

if [ $FAILED -ne 0 ]; then
    echo "MAC unit tests FAILED"
    exit 1
fi
echo "MAC unit tests passed"
