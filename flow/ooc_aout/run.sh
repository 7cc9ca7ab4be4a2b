#!/bin/sh
# Out-of-context timing of analog_out
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${OUT:-$ROOT/build/aout/ooc}
SEED=${SEED:-1}
mkdir -p "$OUT"
cd "$OUT"
for tool in yosys nextpnr-ecp5; do
    command -v "$tool" > /dev/null || { echo "FAIL $tool not found"; exit 1; }
done

echo "synthesize analog_out"
yosys -q -l synth.log -p "read_slang $ROOT/rtl/aout/dac_serializer.sv $ROOT/rtl/aout/analog_out.sv --top analog_out; \
    synth_ecp5 -top analog_out -json analog_out.json; tee -q -o stat.txt stat"
grep -E "LUT4|TRELLIS_FF|CCU2C|MULT18X18D|DP16KD" stat.txt

echo "place and route analog_out, clk_core 120 MHz, clk_dac 66.7 MHz, seed $SEED"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 --seed "$SEED" \
    --json analog_out.json --pre-pack "$ROOT/flow/ooc_aout/clocks.py" \
    --report "report_$SEED.json" --log "pnr_$SEED.log" --quiet

# fail on a missing figure or a missed target
python3 - "report_$SEED.json" <<'PYTHON'
import json, sys
fmax = json.load(open(sys.argv[1]))["fmax"]
failed = False
for clock, target in (("clk_core", 120.0), ("clk_dac", 66.7)):
    if clock not in fmax:
        print(f"FAIL no figure for {clock}")
        failed = True
        continue
    achieved = fmax[clock]["achieved"]
    print(f"{clock}: {achieved:.2f} MHz against {target:.1f} MHz")
    failed |= achieved < target
sys.exit(1 if failed else 0)
PYTHON
echo "out-of-context timing met"
