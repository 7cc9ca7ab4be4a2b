#!/bin/sh
# Out-of-context timing of solver_partition at 120 MHz
#
# usage: flow/ooc_solver/run.sh [NIN] [band | band_wide]
set -eu
cd "$(dirname "$0")/../.."

nin=${1:-8}
band=${2:-}
out=${BUILD:-build/solver}/ooc_$nin${band:+_$band}
if [ -n "$band" ] && [ ! -f "flow/ooc_solver/$band.tsv" ]; then
    echo "FAIL: no region table flow/ooc_solver/$band.tsv"
    exit 1
fi
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

# synthesize as the whole image does, flat from a plain read_slang
echo "synthesis, NIN = $nin"
yosys -q -l "$out/synth.log" -p "read_slang -f rtl/solver/files.f --top solver_partition -G NIN=$nin; \
    hierarchy -top solver_partition; proc; tee -q -o $out/rtl_stat.txt stat; \
    synth_ecp5 -top solver_partition; tee -q -o $out/synth_stat.txt stat; write_json $out/solver_partition.json"

# With a band the cells are held in partition A's band of the floorplan table (band) or of
# the widened table (band_wide) by the floorplan pre-place script. A refused floorplan
# leaves no routed figure, so the summary then fails.
floorplan=""
if [ -n "$band" ]; then
    floorplan="--pre-place flow/floorplan.py"
    export FLOORPLAN_TABLE=flow/ooc_solver/$band.tsv
fi

# Timing failure is expected while the target is not met, so the exit status of nextpnr
# is ignored here and the summary reads the routed figures from the logs instead.
for seed in 1 2 3; do
    echo "place and route, static placer, seed $seed"
    FLOORPLAN_REPORT="$out/floorplan_$seed.txt" \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/solver_partition.json" \
        --freq 120 --placer static --seed "$seed" --threads 1 $floorplan ${band:+--write "$out/routed_$seed.json"} \
        --report "$out/report_static_$seed.json" -l "$out/pnr_static_$seed.log" > /dev/null 2>&1 || true &
done
wait

# count the cells of a banded run that were placed outside the band
if [ -n "$band" ]; then
    for seed in 1 2 3; do
        python3 flow/floorplan.py --verify "$out/routed_$seed.json" --table "$FLOORPLAN_TABLE" \
            > "$out/verify_$seed.txt" 2>&1 || { cat "$out/verify_$seed.txt"; echo "FAIL: seed $seed is not placed inside the band"; exit 1; }
        tail -n 1 "$out/verify_$seed.txt"
    done
fi

# summarize; fails on any missing figure
python3 flow/ooc_solver/summary.py "$out" | tee "$out/summary.txt"
