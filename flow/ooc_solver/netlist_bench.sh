#!/bin/sh
# Solver unit bench on the synthesized partition
#
# usage: flow/ooc_solver/netlist_bench.sh [NIN]
set -u
cd "$(dirname "$0")/../.." || exit 1
root=$(pwd)
nin=${1:-8}
out=$root/${BUILD:-build/solver}/netlist_$nin
steps=${SOLVER_TB_STEPS:-60}
jobs=${SOLVER_TB_JOBS:-3}
for tool in yosys yosys-config verilator make g++ python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
library=$(yosys-config --datdir)/lattice
cells="$library/common_sim.vh $library/ccu2c_sim.vh $library/cells_ff.vh $(yosys-config --datdir)/simcells.v"
cells="$cells $root/tb/netlist/ecp5_blocks.sv"

# synthesize as the out-of-context run does, then write the netlist
echo "synthesis, NIN = $nin"
yosys -q -l "$out/synth.log" -p "read_slang -f rtl/solver/files.f --top solver_partition -G NIN=$nin; \
    hierarchy -top solver_partition; synth_ecp5 -top solver_partition; write_verilog -noattr $out/netlist.v" \
    || { echo "FAIL: synthesis, see $out/synth.log"; exit 1; }
echo "netlist: $(grep -c "^  LUT4 " "$out/netlist.v") LUT4, $(grep -c "^  PFUMX " "$out/netlist.v") PFUMX," \
    "$(grep -c "^  L6MUX21 " "$out/netlist.v") L6MUX21"

# A copy in which one LUT of the state column select is an AND gate must fail the bench.
python3 - "$out/netlist.v" "$out/planted.v" <<'EOF' || { echo "FAIL: no select LUT to plant a fault in"; exit 1; }
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"LUT4 #\(\s*\.INIT\(16'hcaca\)\s*\)\s*\\u_issue\.u_state\.g_bit\[0\]\.g_pair\[0\]\.u_lut\s", text)
if not match:
    sys.exit(1)
planted = match.group(0).replace("16'hcaca", "16'h8888")
open(sys.argv[2], "w").write(text[:match.start()] + planted + text[match.end():])
print("planted: " + planted.split()[-1])
EOF

make -C model lib BUILD_DIR="$out/model" > "$out/model.log" 2>&1 || { echo "FAIL: model library, see $out/model.log"; exit 1; }

passed=0
failed=0
for kind in netlist planted; do
    echo "build the bench on the $kind"
    # The netlist is compiled without optimization, because gcc is slow on it and the run is short.
    if ! verilator --cc --exe --build -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
            -DNO_INCLUDES -I"$library" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            -CFLAGS "-O1 -std=c++17 -DSOLVER_NIN=$nin -DSOLVER_WITH_MODEL -I$root/model" \
            -LDFLAGS "$out/model/libhilmodel.a" --Mdir "$out/$kind" --top-module solver_partition \
            $cells "$out/$kind.v" "$root/rtl/solver/tb/solver_tb.cpp" "$root/rtl/solver/tb/solver_reference.cpp" \
            > "$out/$kind.build.log" 2>&1; then
        echo "FAIL: build on the $kind, see $out/$kind.build.log"
        failed=$((failed + 1))
        continue
    fi
    echo "run on the $kind"
    "$out/$kind/Vsolver_partition" --steps="$steps" > "$out/$kind.log" 2>&1
    status=$?
    tail -n 1 "$out/$kind.log"
    if ! grep -q "^[0-9]* checks, [0-9]* failed$" "$out/$kind.log"; then
        echo "FAIL: the bench on the $kind did not finish, see $out/$kind.log"
        failed=$((failed + 1))
    elif [ "$kind" = netlist ] && [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    elif [ "$kind" = planted ] && [ "$status" -ne 0 ]; then
        echo "planted select fault caught"
        passed=$((passed + 1))
    else
        echo "FAIL: the bench on the $kind gave status $status"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
