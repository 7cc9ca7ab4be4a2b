#!/bin/sh
# Solver partition unit test
set -u
cd "$(dirname "$0")/../../.." || exit 1
root=$(pwd)
build=${SOLVER_TB_BUILD:-$root/build/solver/tb}
mkdir -p "$build"
steps=${SOLVER_TB_STEPS:-60}
jobs=${SOLVER_TB_JOBS:-3}
faults="split_rounding hysteresis_edge pass_window unresolved_rule column_mask"
passed=0
failed=0

for tool in verilator yosys make g++ grep; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# lint and elaborate both input counts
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

# build the bit-exact model library
echo "== build the bit-exact model library"
if ! make -C model lib BUILD_DIR="$build/model" > "$build/model.build.log" 2>&1; then
    echo "FAIL: model library, see $build/model.build.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

for nin in 8 12; do
    echo "== build NIN=$nin"
    if ! verilator --cc --exe --build -j "$jobs" -Wno-fatal -O2 --assert \
            -GNIN=$nin -CFLAGS "-O2 -std=c++17 -DSOLVER_NIN=$nin -DSOLVER_WITH_MODEL -I$root/model" \
            -LDFLAGS "$build/model/libhilmodel.a" \
            --Mdir "$build/nin$nin" --top-module solver_partition \
            -f rtl/solver/files.f \
            "$root/rtl/solver/tb/solver_tb.cpp" "$root/rtl/solver/tb/solver_reference.cpp" \
            > "$build/nin$nin.build.log" 2>&1; then
        echo "FAIL: build NIN=$nin, see $build/nin$nin.build.log"
        failed=$((failed + 1 + $(echo $faults | wc -w)))
        continue
    fi

    echo "== run NIN=$nin"
    clean="$build/nin$nin.failures"
    if "$build/nin$nin/Vsolver_partition" --steps="$steps" --failures="$clean" | tee "$build/nin$nin.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL: NIN=$nin"
        failed=$((failed + 1))
    fi
    if [ ! -f "$clean" ]; then
        echo "FAIL: NIN=$nin wrote no failure list, so the planted faults cannot be judged"
        failed=$((failed + 1))
        continue
    fi

    # each planted fault must fail a comparison that the clean run passes
    for fault in $faults; do
        echo "== planted fault $fault, NIN=$nin, must fail"
        list="$build/nin$nin.$fault.failures"
        rm -f "$list"
        "$build/nin$nin/Vsolver_partition" --steps="$steps" --fault=$fault --failures="$list" \
            > "$build/nin$nin.$fault.log" 2>&1
        if [ ! -f "$list" ]; then
            echo "FAIL: planted fault $fault did not finish, see $build/nin$nin.$fault.log"
            failed=$((failed + 1))
            continue
        fi
        grep -Fxv -f "$clean" "$list" | grep -e "rtl/reference" -e "model/reference" > "$build/nin$nin.$fault.new"
        if [ -s "$build/nin$nin.$fault.new" ]; then
            echo "caught by $(wc -l < "$build/nin$nin.$fault.new") comparisons, first: $(head -n 1 "$build/nin$nin.$fault.new")"
            passed=$((passed + 1))
        else
            echo "FAIL: planted fault $fault was not caught"
            failed=$((failed + 1))
        fi
    done
done

# a late pass window in the RTL must trip its schedule assertions
echo "== build NIN=8 with a late pass window"
if verilator --cc --exe --build -j "$jobs" -Wno-fatal -O2 --assert +define+SOLVER_LATE_WINDOW \
        -GNIN=8 -CFLAGS "-O2 -std=c++17 -DSOLVER_NIN=8" \
        --Mdir "$build/late" --top-module solver_partition \
        -f rtl/solver/files.f \
        "$root/rtl/solver/tb/solver_tb.cpp" "$root/rtl/solver/tb/solver_reference.cpp" \
        > "$build/late.build.log" 2>&1; then
    echo "== planted late window, must stop on an assertion"
    if "$build/late/Vsolver_partition" --steps=20 > "$build/late.log" 2>&1; then
        echo "FAIL: late pass window was not caught"
        failed=$((failed + 1))
    elif grep -q "Assertion failed" "$build/late.log"; then
        grep -m 1 "Assertion failed" "$build/late.log"
        echo "caught"
        passed=$((passed + 1))
    else
        echo "FAIL: late pass window stopped without a schedule assertion, see $build/late.log"
        failed=$((failed + 1))
    fi
else
    echo "FAIL: build with a late pass window, see $build/late.build.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
