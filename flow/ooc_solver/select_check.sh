#!/bin/sh
# Equivalence of the synthesized select cells with a plain select
#
# usage: flow/ooc_solver/select_check.sh
set -u
cd "$(dirname "$0")/../.." || exit 1
out=${BUILD:-build/solver}/select_check
for tool in yosys yosys-config; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
library=$(yosys-config --datdir)/lattice

cat > "$out/plain.sv" <<'EOF'
module plain #(parameter int WIDTH = 1, parameter int BITS = 2, parameter int INPUTS = 1 << BITS) (
    input  logic [INPUTS-1:0][WIDTH-1:0] data,
    input  logic [BITS-1:0]              select,
    output logic [WIDTH-1:0]             out
);
    assign out = 32'(select) < INPUTS ? data[select] : '0;
endmodule
EOF

# A copy whose LUTs pass the wrong input must fail.
sed "s/16'hcaca/16'hcaac/" rtl/solver/solver_pkg.sv > "$out/planted_pkg.sv"

# prove one configuration of one source; 0 when equivalent
prove() {
    source=$1
    bits=$2
    inputs=$3
    log="$out/$(basename "$source" .sv)_${bits}_$inputs.log"
    yosys -q -l "$log" -p "read_slang $source --top solver_select -G WIDTH=3 -G BITS=$bits -G INPUTS=$inputs; \
        rename solver_select gate; \
        read_verilog -overwrite -sv -I$library $library/cells_sim_ecp5.v; \
        hierarchy -top gate; proc; flatten; opt_clean; design -stash gate; \
        read_slang $out/plain.sv --top plain -G WIDTH=3 -G BITS=$bits -G INPUTS=$inputs; proc; \
        design -copy-from gate -as gate gate; \
        miter -equiv -flatten -make_assert plain gate miter; hierarchy -top miter; \
        sat -verify -prove-asserts miter" > /dev/null 2>&1
}

passed=0
failed=0
for shape in "2 4" "3 8" "4 12" "4 16"; do
    set -- $shape
    if prove rtl/solver/solver_pkg.sv "$1" "$2" \
            && grep -q "SAT proof finished - no model found: SUCCESS" "$out/solver_pkg_$1_$2.log"; then
        echo "ok: $2 inputs equivalent"
        passed=$((passed + 1))
    else
        echo "FAIL: $2 inputs not proven, see $out/solver_pkg_$1_$2.log"
        failed=$((failed + 1))
    fi
    if prove "$out/planted_pkg.sv" "$1" "$2"; then
        echo "FAIL: $2 inputs with a wrong LUT proven equivalent"
        failed=$((failed + 1))
    elif grep -q "SAT proof finished - model found: FAIL" "$out/planted_pkg_$1_$2.log"; then
        echo "ok: $2 inputs with a wrong LUT refuted"
        passed=$((passed + 1))
    else
        echo "FAIL: $2 inputs with a wrong LUT did not run, see $out/planted_pkg_$1_$2.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
