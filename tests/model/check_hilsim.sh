#!/bin/sh
# End-to-end checks of hilsim on the hand-made buck image

hilsim=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
image=$here/inputs/buck.img
passed=0
failed=0

if [ ! -x "$hilsim" ] || [ -z "$work" ]; then
    echo "check_hilsim: usage: check_hilsim.sh HILSIM WORKDIR"
    exit 1
fi
mkdir -p "$work"

pass() { echo "ok   $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# Write a 10 kHz half-bridge stimulus, duty 0.49 with 1 us dead time on each edge.
echo "check_hilsim: writing a 1000-period stimulus"
awk 'BEGIN {
    print "# aventurine stimulus 1"
    for (n = 0; n < 1000; n++) {
        base = n * 15000
        print base, "00000000"
        print base + 150, "00000001"
        print base + 7500, "00000000"
        print base + 7650, "00000002"
    }
}' > "$work/buck.stim"

# run 100,000 steps with trace and summary
echo "check_hilsim: running 100000 steps"
start=$(date +%s.%N)
if "$hilsim" --image "$image" --stim "$work/buck.stim" --steps 100000 \
        --trace "$work/buck.csv" --summary > "$work/summary.txt"; then
    pass "hilsim runs 100000 steps"
else
    fail "hilsim runs 100000 steps"
fi
seconds=$(echo "$(date +%s.%N) $start" | awk '{ printf "%.2f", $1 - $2 }')
echo "check_hilsim: 100000 steps took $seconds s"
sed 's/^/    /' "$work/summary.txt"

if awk -v s="$seconds" 'BEGIN { exit !(s < 5) }'; then
    pass "run time under 5 s"
else
    fail "run time under 5 s"
fi

# Reads one summary value, or NONE when the line is missing.
value() {
    awk -v key="$1" '$1 == key { print $2; found = 1 } END { if (!found) print "NONE" }' "$work/summary.txt"
}

expect() {
    actual=$(value "$1")
    if [ "$actual" = "$2" ]; then pass "$1 is $2"; else fail "$1 is $actual, expected $2"; fi
}

expect steps 100000
expect active_bank 1
expect tag_errors 0
expect overruns 0
expect A.nonconv 0
expect A.saturated 0
expect A.first_cycle 36
expect A.unresolved 0

# the last decision of every step completes between the first decision and cycle 84
cycle=$(value A.worst_cycle)
if [ "$cycle" != NONE ] && [ "$cycle" -ge 36 ] && [ "$cycle" -le 84 ]; then
    pass "A.worst_cycle is $cycle"
else
    fail "A.worst_cycle is $cycle, expected 36 to 84"
fi

passes=$(value A.passes)
if [ "$passes" != NONE ] && [ "$passes" -gt 0 ]; then
    pass "A.passes is $passes, diode decisions were exercised"
else
    fail "A.passes is $passes, expected some correction passes"
fi

# trace shape
lines=$(wc -l < "$work/buck.csv")
columns=$(head -n 1 "$work/buck.csv" | awk -F, '{ print NF }')
if [ "$lines" -eq 100001 ]; then pass "trace has 100001 lines"; else fail "trace has $lines lines"; fi
if [ "$columns" -eq 78 ]; then pass "trace has 78 columns"; else fail "trace has $columns columns"; fi
bad_rows=$(awk -F, -v n="$columns" 'NF != n { bad++ } END { print bad + 0 }' "$work/buck.csv")
if [ "$bad_rows" -eq 0 ]; then pass "every trace row is complete"; else fail "$bad_rows trace rows are short"; fi

# Check the settled output voltage over the last carrier period against the
# duty-cycle average of 100 V times about 0.5.
mean=$(awk -F, 'NR == 1 { for (i = 1; i <= NF; i++) if ($i == "A.y1") col = i; next }
                $1 >= 99900 { sum += $col; n++ }
                END { if (n == 0 || col == 0) print "NONE"; else printf "%.2f", sum / n * 256 / 131072 }' "$work/buck.csv")
if [ "$mean" != NONE ] && awk -v v="$mean" 'BEGIN { exit !(v > 45 && v < 55) }'; then
    pass "output voltage settles at $mean V"
else
    fail "output voltage is $mean V, expected 45 to 55 V"
fi

# --every thins the trace
"$hilsim" --image "$image" --stim "$work/buck.stim" --steps 1000 --every 100 \
    --trace "$work/every.csv" 2> /dev/null
lines=$(wc -l < "$work/every.csv")
if [ "$lines" -eq 11 ]; then pass "--every 100 keeps 10 steps"; else fail "--every 100 gave $lines lines"; fi

# bad inputs must fail
refuse() {
    name=$1
    shift
    if "$hilsim" "$@" > /dev/null 2> "$work/error.txt"; then
        fail "$name is refused"
    else
        pass "$name is refused: $(grep "^hilsim:" "$work/error.txt" | tail -n 1)"
    fi
}
refuse "a missing image" --image "$work/none.img" --stim "$work/buck.stim" --steps 10
refuse "a bad image title" --image "$here/inputs/bad_title.img" --stim "$work/buck.stim" --steps 10
refuse "an unparsed image line" --image "$here/inputs/bad_line.img" --stim "$work/buck.stim" --steps 10
refuse "a stimulus out of order" --image "$image" --stim "$here/inputs/bad_order.stim" --steps 10
refuse "a missing --steps" --image "$image" --stim "$work/buck.stim"
refuse "--inputs 10" --image "$image" --stim "$work/buck.stim" --steps 10 --inputs 10
refuse "an unwritable trace" --image "$image" --stim "$work/buck.stim" --steps 10 --trace /nonexistent/x.csv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
