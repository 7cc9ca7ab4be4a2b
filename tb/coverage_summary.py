#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage file"""

import argparse
import collections
import os
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def fields(key):
    # keys are \x01name\x02value pairs
    result = {}
    for part in key.split("\x01"):
        if "\x02" in part:
            name, value = part.split("\x02", 1)
            result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("root")
    parser.add_argument("--target", type=float, default=90.0)
    args = parser.parse_args()

    if not os.path.isfile(args.data):
        sys.exit(f"coverage: {args.data} is missing")
    lines = collections.defaultdict(int)
    points = 0
    with open(args.data, errors="replace") as handle:
        for text in handle:
            match = POINT.match(text.rstrip("\n"))
            if not match:
                continue
            point = fields(match.group(1))
            path = os.path.relpath(point.get("f", ""), args.root) if os.path.isabs(point.get("f", "")) else point.get("f", "")
            if not path.startswith("rtl/") or "/tb/" in path:
                continue
            if point.get("t", "") not in ("", "line", "block"):
                continue
            points += 1
            for line in point.get("S", point.get("l", "")).split(","):
                if "-" in line:
                    first, last = line.split("-")
                    numbers = range(int(first), int(last) + 1)
                elif line:
                    numbers = [int(line)]
                else:
                    numbers = []
                for number in numbers:
                    key = (path, number)
                    lines[key] = max(lines[key], int(match.group(2)))
    if not lines:
        sys.exit("coverage: no RTL line points found, was the testbench built with --coverage-line?")

    per_file = collections.defaultdict(lambda: [0, 0])
    for (path, _), count in lines.items():
        per_file[path][1] += 1
        if count > 0:
            per_file[path][0] += 1
    print(f"{'file':40} {'covered':>8} {'lines':>6} {'percent':>8}")
    for path in sorted(per_file):
        covered, total = per_file[path]
        print(f"{path:40} {covered:8} {total:6} {100.0 * covered / total:7.1f}%")
    per_unit = collections.defaultdict(lambda: [0, 0])
    for path, (covered, total) in per_file.items():
        unit = path.split("/")[1] if path.count("/") >= 2 else path
        per_unit[unit][0] += covered
        per_unit[unit][1] += total
    print()
    print(f"{'unit':40} {'covered':>8} {'lines':>6} {'percent':>8}")
    for unit in sorted(per_unit):
        covered, total = per_unit[unit]
        print(f"{'rtl/' + unit:40} {covered:8} {total:6} {100.0 * covered / total:7.1f}%")
    covered = sum(value[0] for value in per_file.values())
    total = sum(value[1] for value in per_file.values())
    percent = 100.0 * covered / total
    print(f"RTL line coverage: {covered} of {total} lines, {percent:.2f}%, target {args.target:.0f}%")
    return 0 if percent >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
