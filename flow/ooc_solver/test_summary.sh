#!/bin/sh
# The summary must refuse incomplete or wrong figures
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
passed=0
failed=0

write_case() {
    mkdir -p "$work/$1"
    printf '=== design hierarchy ===\n       48   $mul\n' > "$work/$1/rtl_stat.txt"
    printf '=== design hierarchy ===\n     9000   LUT4\n     1000   CCU2C\n     8000   TRELLIS_FF\n       28   DP16KD\n       48   MULT18X18D\n' > "$work/$1/synth_stat.txt"
    printf 'Info: \t        TRELLIS_COMB: 11000/ 83640 13%%\nInfo: \t          TRELLIS_FF: 8000/ 83640 9%%\nInfo: \t        TRELLIS_RAMW: 10/ 10455 0%%\nInfo: \t              DP16KD: 20/ 208 9%%\nInfo: \t          MULT18X18D: 48/ 156 30%%\nInfo: Max frequency for clock '"'"'clk'"'"': 101.50 MHz (FAIL at 120.00 MHz)\nInfo: Program finished normally.\n' > "$work/$1/pnr_static_1.log"
    printf '{"critical_paths": [{"from": "posedge clk", "to": "posedge clk", "path": [{"type": "clk-to-q", "delay": 0.4, "from": {"cell": "a"}, "to": {"cell": "a"}}, {"type": "routing", "delay": 2.0, "from": {"cell": "a"}, "to": {"cell": "b"}}]}]}\n' > "$work/$1/report_static_1.json"
}

expect() {
    want=$1
    name=$2
    if python3 flow/ooc_solver/summary.py "$work/$name" > "$work/$name.out" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "ok: $name gives $got"
        passed=$((passed + 1))
    else
        echo "FAIL: $name gives $got, expected $want"
        cat "$work/$name.out"
        failed=$((failed + 1))
    fi
}

write_case good
expect pass good

write_case multiplier_in_luts
sed -i 's/48   MULT18X18D/47   MULT18X18D/' "$work/multiplier_in_luts/synth_stat.txt"
expect fail multiplier_in_luts

write_case no_frequency
sed -i '/Max frequency/d' "$work/no_frequency/pnr_static_1.log"
expect fail no_frequency

write_case router_stopped
sed -i '/Program finished/d' "$work/router_stopped/pnr_static_1.log"
expect fail router_stopped

write_case no_report
rm "$work/no_report/report_static_1.json"
expect fail no_report

write_case missing_ram
sed -i 's/28   DP16KD/27   DP16KD/' "$work/missing_ram/synth_stat.txt"
expect fail missing_ram

rm -rf "$work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
