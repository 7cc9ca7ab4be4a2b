#!/bin/sh
# Out-of-context timing of the flash controller, event log and encoder
set -eu
cd "$(dirname "$0")/../.."

out=build/misc/ooc
mkdir -p "$out"
for tool in yosys nextpnr-ecp5 python3 git; do
    command -v "$tool" >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
git rev-parse HEAD > "$out/commit.txt"
git status --porcelain rtl/flash rtl/events rtl/encoder flow/ooc_misc > "$out/changes.txt"

# synthesize each unit on its own, three at a time
echo "synthesis"
yosys -q -l "$out/flash_controller.synth.log" -p "read_slang rtl/flash/flash_controller.sv --top flash_controller; \
    synth_ecp5 -top flash_controller; tee -q -o $out/flash_controller.stat stat; \
    write_json $out/flash_controller.json" &
yosys -q -l "$out/event_log.synth.log" -p "read_slang rtl/common/sync_bit.sv rtl/events/event_log.sv --top event_log; \
    synth_ecp5 -top event_log; tee -q -o $out/event_log.stat stat; write_json $out/event_log.json" &
yosys -q -l "$out/encoder_rate.synth.log" -p "read_slang rtl/encoder/encoder_rate.sv --top encoder_rate; \
    synth_ecp5 -top encoder_rate; tee -q -o $out/encoder_rate.stat stat; write_json $out/encoder_rate.json" &
wait
yosys -q -l "$out/encoder_lines.synth.log" -p "read_slang rtl/common/sync_bit.sv rtl/encoder/encoder_lines.sv \
    --top encoder_lines; synth_ecp5 -top encoder_lines; tee -q -o $out/encoder_lines.stat stat; \
    write_json $out/encoder_lines.json"

# core logic at 120 MHz, gate logic at 200 MHz, seeds 1 to 3, three runs at a time
for seed in 1 2 3; do
    echo "place and route, seed $seed"
    for unit in flash_controller event_log encoder_rate; do
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 \
            --json "$out/$unit.json" --freq 120 --seed "$seed" \
            --report "$out/${unit}_$seed.json" -l "$out/${unit}_$seed.log" > /dev/null 2>&1 &
    done
    wait
done
for seed in 1 2 3; do
    echo "place and route encoder_lines, seed $seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 \
        --json "$out/encoder_lines.json" --freq 200 --seed "$seed" \
        --report "$out/encoder_lines_$seed.json" -l "$out/encoder_lines_$seed.log" > /dev/null 2>&1 &
done
wait

# summarize; fails on a missing figure or a missed target
python3 flow/ooc_misc/summary.py "$out"
