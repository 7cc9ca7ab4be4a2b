#!/bin/sh
# Summary script against made-up reports
set -u
cd "$(dirname "$0")/../.."

out=build/misc/ooc_check
FAILED=0
rm -rf "$out"
mkdir -p "$out/good" "$out/slow" "$out/empty" "$out/no_luts"

# write reports and statistics with the given fmax for encoder_lines seed 2
fake() {
    python3 - "$1" "$2" "$3" <<'PY'
import json, os, sys
folder, lines_fmax, luts = sys.argv[1], float(sys.argv[2]), int(sys.argv[3])
for unit, clock in [("flash_controller", "clk_core"), ("event_log", "clk_core"),
                    ("encoder_rate", "clk_core"), ("encoder_lines", "clk_gate")]:
    with open(os.path.join(folder, unit + ".stat"), "w") as stat:
        stat.write(f"     {luts}   LUT4\n      50   TRELLIS_FF\n")
    for seed in (1, 2, 3):
        value = lines_fmax if unit == "encoder_lines" and seed == 2 else 250.0
        with open(os.path.join(folder, f"{unit}_{seed}.json"), "w") as report:
            json.dump({"fmax": {clock: {"achieved": value, "constraint": 0}}}, report)
PY
}

expect() {
    label=$1; want=$2; folder=$3
    if python3 flow/ooc_misc/summary.py "$folder" > "$out/$label.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "pass $label (summary: $got)"
    else
        echo "FAIL $label: summary gave $got, expected $want"; cat "$out/$label.log"; FAILED=1
    fi
}

fake "$out/good" 213.0 100
fake "$out/slow" 199.9 100
fake "$out/no_luts" 213.0 0

expect good pass "$out/good"
expect slow fail "$out/slow"
expect empty fail "$out/empty"
expect no_luts fail "$out/no_luts"

[ $FAILED -eq 0 ] || { echo "summary checks FAILED"; exit 1; }
echo "summary checks passed"
