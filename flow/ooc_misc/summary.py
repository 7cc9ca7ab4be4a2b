#!/usr/bin/env python3
"""Out-of-context figures of the flash controller, event log and encoder."""

import json
import os
import re
import sys

UNITS = [
    ("flash_controller", "clk_core", 120.0),
    ("event_log", "clk_core", 120.0),
    ("encoder_rate", "clk_core", 120.0),
    ("encoder_lines", "clk_gate", 200.0),
]
SEEDS = [1, 2, 3]
CELLS = ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D"]


def cell_counts(path):
    counts = {name: 0 for name in CELLS}
    with open(path) as stat:
        for line in stat:
            match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if match and match.group(2) in counts:
                counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    if len(sys.argv) != 2:
        print("usage: summary.py BUILD_FOLDER")
        return 2
    folder = sys.argv[1]
    problems = []
    rows = []

    for unit, clock, target in UNITS:
        stat = os.path.join(folder, f"{unit}.stat")
        if not os.path.exists(stat):
            problems.append(f"{unit}: synthesis statistics missing")
            continue
        counts = cell_counts(stat)
        if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
            problems.append(f"{unit}: no LUT or flip-flop count in {stat}")
        achieved = []
        for seed in SEEDS:
            report = os.path.join(folder, f"{unit}_{seed}.json")
            try:
                with open(report) as handle:
                    fmax = json.load(handle)["fmax"]
                value = fmax[clock]["achieved"]
            except (OSError, KeyError, ValueError) as error:
                problems.append(f"{unit} seed {seed}: no figure for {clock} ({error})")
                achieved.append(None)
                continue
            achieved.append(value)
            if value < target:
                problems.append(f"{unit} seed {seed}: {clock} {value:.1f} MHz below {target:.0f} MHz")
        rows.append((unit, clock, target, achieved, counts))

    print(f"{'unit':18} {'clock':9} {'target':>6} " + " ".join(f"{'seed ' + str(s):>8}" for s in SEEDS)
          + " " + " ".join(f"{c:>10}" for c in CELLS))
    for unit, clock, target, achieved, counts in rows:
        figures = " ".join(f"{a:8.1f}" if a is not None else f"{'none':>8}" for a in achieved)
        print(f"{unit:18} {clock:9} {target:6.0f} {figures} " + " ".join(f"{counts[c]:10d}" for c in CELLS))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print("every unit meets its clock on every seed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
