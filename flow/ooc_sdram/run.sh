#!/bin/sh
# Out-of-context timing of the SDRAM controller and the capture unit
set -eu
cd "$(dirname "$0")/../.."

out=build/sdram/ooc
seed=${SEED:-1}
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# synthesize the four blocks
echo "synthesis"
yosys -q -l "$out/synth.log" -s flow/ooc_sdram/synth.ys

# place and route side by side, one core each
for block in sdram_controller capture_unit capture_readback capture_answer; do
    echo "place and route $block, seed $seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 133 \
        --pre-pack flow/ooc_sdram/clocks.py --threads 1 --seed "$seed" \
        --json "$out/$block.json" --report "$out/${block}_report.json" \
        -l "$out/${block}_pnr.log" > /dev/null 2>&1 &
done
wait

# the summary must refuse an unreachable target and a folder without reports
echo "summary on bad inputs"
if python3 flow/ooc_sdram/summary.py "$out" sdram_controller --target clk_sdram=1000 > "$out/negative_target.txt"; then
    echo "FAIL: the summary passed a 1000 MHz target"; exit 1
fi
mkdir -p "$out/empty"
if python3 flow/ooc_sdram/summary.py "$out/empty" sdram_controller > "$out/negative_empty.txt"; then
    echo "FAIL: the summary passed a folder without reports"; exit 1
fi

# summarize; fails on a missing figure or a missed clock
python3 flow/ooc_sdram/summary.py "$out" sdram_controller capture_unit capture_readback capture_answer
