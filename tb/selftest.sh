#!/bin/bash
# Checks of the testbench's own verdicts, each fed a bad input
set -u

binary=$1
cases=$2
tb_cases=$3
work=$4
tb_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$tb_dir/.." && pwd)
passed=0
failed=0
mkdir -p "$work"

verdict() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1)); echo "selftest: pass, $2"
    else
        failed=$((failed + 1)); echo "selftest: FAIL, $2"
    fi
}

# the runner counts an unknown test, and a negative run caught by the wrong check, as failed
printf "no_such_test 10\naccept_boost 50 --bad coefficient --expect-fail latency\n" > "$work/bad.list"
bash "$tb_dir/run_list.sh" "$binary" "$work/bad.list" "$cases" "$tb_cases" "$work/logs" 1 > "$work/runner.log" 2>&1
status=$?
if [ $status -ne 0 ] && [ "$(tail -n 1 "$work/runner.log")" = "0 passed, 2 failed" ]; then
    verdict ok "the runner fails an unknown test and a negative run caught by the wrong check"
else
    verdict bad "the runner passed a bad list (status $status, last line '$(tail -n 1 "$work/runner.log")')"
fi

# the runner fails when the binary is missing
bash "$tb_dir/run_list.sh" "$work/no_binary" "$work/bad.list" "$cases" "$tb_cases" "$work/logs" 1 > "$work/missing.log" 2>&1
if [ $? -ne 0 ] && [ "$(tail -n 1 "$work/missing.log")" = "0 passed, 1 failed" ]; then
    verdict ok "the runner fails without a testbench binary"
else
    verdict bad "the runner did not fail without a testbench binary"
fi

# coverage below the target fails
printf "# SystemC::Coverage-3\nC '\001t\002line\001f\002rtl/x.sv\001l\0021\001S\0021' 1\nC '\001t\002line\001f\002rtl/x.sv\001l\0022\001S\0022' 0\n" > "$work/low.dat"
if python3 "$tb_dir/coverage_summary.py" "$work/low.dat" "$root" --target 90 > "$work/coverage.log" 2>&1; then
    verdict bad "coverage of 50% passed a 90% target"
else
    grep -q "1 of 2 lines, 50.00%" "$work/coverage.log" && verdict ok "coverage of 50% fails a 90% target" \
        || verdict bad "coverage summary misread the points"
fi

# the lint catches a planted width mismatch in the testbench top
sed 's|^endmodule|    logic [1:0] planted_width;\n    assign planted_width = 3'"'"'d5;\nendmodule|' "$tb_dir/tb_top.sv" > "$work/tb_top.sv"
models=$(sed -e 's|//.*||' -e '/^[[:space:]]*$/d' "$tb_dir/models.f")
if (cd "$root" && verilator --lint-only -Wall --top-module tb_top --timing --timescale 1ps/1ps \
        +define+TB_STATE_STORAGE=state rtl/*/lint.vlt "$tb_dir/lint.vlt" "$work/tb_top.sv" $models \
        $(python3 "$tb_dir/rtl_list.py" --with-shell "$root" rtl/files.f)) > "$work/lint.log" 2>&1; then
    verdict bad "lint passed a planted width mismatch"
else
    grep -q "planted_width" "$work/lint.log" && verdict ok "lint catches a planted width mismatch" \
        || verdict bad "lint failed for another reason, see $work/lint.log"
fi

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
