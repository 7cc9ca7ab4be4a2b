#!/bin/bash
# Run a list of testbench tests
set -u

if [ $# -ne 6 ]; then
    echo "usage: run_list.sh BINARY LIST CASES TB_CASES LOG_DIR JOBS"
    exit 2
fi
binary=$1
list=$2
cases=$3
tb_cases=$4
logs=$5
jobs=$6

[ -x "$binary" ] || { echo "run_list: $binary is missing"; echo "0 passed, 1 failed"; exit 1; }
[ -f "$list" ] || { echo "run_list: $list is missing"; echo "0 passed, 1 failed"; exit 1; }
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status

# read the list, one test a line: name steps [options]
entries=()
while IFS= read -r line; do
    line=${line%%#*}
    [ -n "${line// /}" ] && entries+=("$line")
done < "$list"
total=${#entries[@]}
[ "$total" -gt 0 ] || { echo "run_list: $list names no test"; echo "0 passed, 1 failed"; exit 1; }

run_one() {
    local number=$1
    local name=$2
    local steps=$3
    shift 3
    local log
    log=$(printf "%s/%02d-%s.log" "$logs" "$number" "$name")
    local status=0
    timeout 1800 "$binary" --test "$name" --steps "$steps" --cases "$cases" --tb-cases "$tb_cases" "$@" \
        > "$log" 2>&1 || status=$?
    [ $status -eq 124 ] && echo "FAIL $name: timed out after 1800 s" >> "$log"
    echo $status > "${log%.log}.status"
    grep -E "^(PASS|FAIL)" "$log" | tail -n 1 | sed "s/^/[$number\/$total] /"
    grep -E "^  (latency:|caught as expected|FAILED CHECK|[AB]\.NONCONV_COUNT)" "$log" | sed "s/^/       /" || true
    grep -q -E "^(PASS|FAIL)" "$log" || echo "[$number/$total] FAIL $name: no verdict, exit status $status"
}

echo "running $total tests from $(basename "$list"), logs in $logs"
number=0
for entry in "${entries[@]}"; do
    number=$((number + 1))
    read -r -a words <<< "$entry"
    echo "[$number/$total] start ${words[*]}"
    if [ "$jobs" -gt 1 ]; then
        while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do wait -n; done
        run_one $number "${words[@]}" &
    else
        run_one $number "${words[@]}"
    fi
done
wait

# A test passes only with exit status 0 and a PASS verdict in its log.
passed=0
failed=0
for status_file in "$logs"/*.status; do
    log=${status_file%.status}.log
    if [ "$(cat "$status_file")" = 0 ] && tail -n 1 "$log" | grep -q "^PASS"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
missing=$((total - passed - failed))
failed=$((failed + missing))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
