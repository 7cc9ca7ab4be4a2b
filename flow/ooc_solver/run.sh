#!/bin/sh
# Out-of-context timing of solver_partition at 120 MHz
set -eu
cd "$(dirname "$0")/../.."

out=build/solver/ooc
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# synthesize
echo "synthesis"
yosys -q -l "$out/synth.log" -s flow/ooc_solver/synth.ys

# Timing failure is expected while the target is not met, so the exit status of nextpnr
# is ignored here and the summary reads the routed figures from the logs instead.
pnr() {
    name=$1
    shift
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --json "$out/solver_partition.json" --freq 120 "$@" \
        --report "$out/report_$name.json" -l "$out/pnr_$name.log" > /dev/null 2>&1 || true
}

# place and route three seeds side by side, static placer
for seed in 1 2 3; do
    echo "place and route, static placer, seed $seed"
    pnr "static_$seed" --placer static --seed "$seed" &
done
wait

# the default placer once
echo "place and route, default placer, seed 1"
pnr default_1 --seed 1

# summarize; fails on any missing figure
python3 flow/ooc_solver/summary.py "$out" | tee "$out/summary.txt"
