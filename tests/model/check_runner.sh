#!/bin/sh
# Planted failure in the model test runner

tests=$1
if [ ! -x "$tests" ]; then
    echo "check_runner: no test binary at '$tests'"
    exit 1
fi

echo "check_runner: running the planted wrong value"
output=$("$tests" --planted)
status=$?
echo "$output" | sed 's/^/    /'
last=$(echo "$output" | tail -n 1)

if [ "$status" -eq 0 ]; then
    echo "check_runner: FAIL, the runner exited 0 on a wrong value"
    exit 1
fi
if [ "$last" != "0 passed, 1 failed" ]; then
    echo "check_runner: FAIL, last line is '$last'"
    exit 1
fi
echo "check_runner: the runner reported the planted failure"
