#!/bin/sh
# Unit test of solver_partition: both input counts, then the planted faults
set -u
cd "$(dirname "$0")/../../.." || exit 1
root=$(pwd)
build=${SOLVER_TB_BUILD:-$root/build/solver/tb}
mkdir -p "$build"
steps=${SOLVER_TB_STEPS:-60}
passed=0
failed=0

for tool in verilator yosys make g++; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# lint with Verilator and elaborate with the Yosys SystemVerilog frontend, both input counts
for nin in 8 12; do
    echo "== lint NIN=$nin"
    if verilator --lint-only -Wall -GNIN=$nin -f rtl/solver/files.f --top-module solver_partition \
            > "$build/lint$nin.log" 2>&1 \
        && yosys -q -p "read_slang -f rtl/solver/files.f -G NIN=$nin --top solver_partition" \
            > "$build/elaborate$nin.log" 2>&1; then
        passed=$((passed + 1))
    else
        echo "FAIL: lint or elaboration NIN=$nin, see $build/lint$nin.log and $build/elaborate$nin.log"
        failed=$((failed + 1))
    fi
done

# the bit-exact model library, built from its own sources into this build folder
echo "== build the bit-exact model library"
if ! make -C model lib BUILD_DIR="$build/model" > "$build/model.build.log" 2>&1; then
    echo "FAIL: model library, see $build/model.build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

for nin in 8 12; do
    echo "== build NIN=$nin"
    if ! verilator --cc --exe --build -j 4 -Wno-fatal -O2 --assert \
            -GNIN=$nin -CFLAGS "-O2 -DSOLVER_NIN=$nin -DSOLVER_WITH_MODEL -I$root/model" \
            -LDFLAGS "$build/model/libhilmodel.a" \
            --Mdir "$build/nin$nin" --top-module solver_partition \
            -f rtl/solver/files.f \
            "$root/rtl/solver/tb/solver_tb.cpp" "$root/rtl/solver/tb/solver_reference.cpp" \
            > "$build/nin$nin.build.log" 2>&1; then
        echo "FAIL: build NIN=$nin, see $build/nin$nin.build.log"
        failed=$((failed + 1))
        continue
    fi

    echo "== run NIN=$nin"
    if "$build/nin$nin/Vsolver_partition" --steps="$steps"; then
        passed=$((passed + 1))
    else
        echo "FAIL: NIN=$nin"
        failed=$((failed + 1))
    fi

    # each planted fault in the reference must be caught
    for fault in split_rounding hysteresis_edge pass_window; do
        echo "== planted fault $fault, NIN=$nin, must fail"
        if "$build/nin$nin/Vsolver_partition" --steps="$steps" --fault=$fault > "$build/nin$nin.$fault.log" 2>&1; then
            echo "FAIL: planted fault $fault was not caught"
            failed=$((failed + 1))
        else
            grep -m 3 "FAIL" "$build/nin$nin.$fault.log"
            echo "caught"
            passed=$((passed + 1))
        fi
    done
done

# a late pass window in the RTL must trip the schedule assertions
echo "== build NIN=8 with a late pass window"
if verilator --cc --exe --build -j 4 -Wno-fatal -O2 --assert +define+SOLVER_LATE_WINDOW \
        -GNIN=8 -CFLAGS "-O2 -DSOLVER_NIN=8" \
        --Mdir "$build/late" --top-module solver_partition \
        -f rtl/solver/files.f \
        "$root/rtl/solver/tb/solver_tb.cpp" "$root/rtl/solver/tb/solver_reference.cpp" \
        > "$build/late.build.log" 2>&1; then
    echo "== planted late window, must stop on an assertion"
    if "$build/late/Vsolver_partition" --steps=20 > "$build/late.log" 2>&1; then
        echo "FAIL: late pass window was not caught"
        failed=$((failed + 1))
    elif grep -q "write-back limit\|after step_done" "$build/late.log"; then
        grep -m 1 "write-back limit\|after step_done" "$build/late.log"
        echo "caught"
        passed=$((passed + 1))
    else
        echo "FAIL: late pass window stopped without the schedule assertion"
        failed=$((failed + 1))
    fi
else
    echo "FAIL: build with a late pass window, see $build/late.build.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
