#!/bin/sh
# Out-of-context timing of gate_capture and machine_unit
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/gate/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"
cd "$OUT"

COMMON="$ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/reset_copy.sv $ROOT/rtl/common/domain_reset.sv $ROOT/rtl/common/crossing_side.sv"
GATE=$(grep -v machine_unit "$ROOT/rtl/gate/files.f" | sed "s|^|$ROOT/|" | tr '\n' ' ')

echo "synthesize gate_capture"
yosys -q -l synth_gate.log -p "read_slang $COMMON $GATE; synth_ecp5 -top gate_capture -json gate_capture.json; stat"

echo "place and route gate_capture, clk_gate 200 MHz, clk_core 120 MHz, seed $SEED"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed "$SEED" \
    --json gate_capture.json --freq 200 --pre-pack "$ROOT/flow/ooc_gate/clocks_gate.py" \
    --report gate_capture_report.json --log pnr_gate.log --quiet
sed -n '/Routing complete/,$p' pnr_gate.log | grep -E "Max frequency for clock|Max delay"

echo "synthesize machine_unit"
yosys -q -l synth_machine.log -p "read_slang $ROOT/rtl/gate/machine_unit.sv; synth_ecp5 -top machine_unit -json machine_unit.json; stat"

echo "place and route machine_unit, clk 120 MHz, seed $SEED"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed "$SEED" \
    --json machine_unit.json --freq 120 --pre-pack "$ROOT/flow/ooc_gate/clocks_machine.py" \
    --report machine_unit_report.json --log pnr_machine.log --quiet
sed -n '/Routing complete/,$p' pnr_machine.log | grep -E "Max frequency for clock"

echo "out-of-context timing met"
