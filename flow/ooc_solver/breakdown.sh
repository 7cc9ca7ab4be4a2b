#!/bin/sh
# Per-module resources of solver_partition, hierarchy kept
#
# usage: flow/ooc_solver/breakdown.sh [file list] [NIN]
set -eu
cd "$(dirname "$0")/../.."

files=${1:-rtl/solver/files.f}
nin=${2:-8}
out=${BUILD:-build}/solver/breakdown_$nin
for tool in yosys nextpnr-ecp5 python3; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

# synthesize without flattening
echo "synthesis, NIN = $nin, hierarchy kept"
yosys -q -l "$out/synth.log" -p "read_slang --best-effort-hierarchy -f $files --top solver_partition -G NIN=$nin; \
    hierarchy -top solver_partition; synth_ecp5 -top solver_partition -noflatten; \
    tee -q -o $out/stat.txt stat; write_json $out/hierarchy.json"

# cut out every module instance, flattened below it
echo "split into modules"
python3 flow/ooc_solver/breakdown.py script "$out/hierarchy.json" "$out" > "$out/split.ys"
yosys -q -l "$out/split.log" -s "$out/split.ys"

# pack each one alone
for netlist in "$out"/module_*.json; do
    name=$(basename "$netlist" .json)
    echo "pack $name"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only \
        --json "$netlist" -l "$out/pack_$name.log" > /dev/null 2>&1 \
        || { echo "FAIL: nextpnr did not pack $name"; exit 1; }
done

# subtract the instances below each module; fails on any missing figure
python3 flow/ooc_solver/breakdown.py table "$out/hierarchy.json" "$out" | tee "$out/breakdown.txt"
