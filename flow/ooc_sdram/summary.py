#!/usr/bin/env python3
"""Figures of the out-of-context runs of the SDRAM controller and capture unit."""

import json
import os
import re
import sys

# the clock targets of the runs, a third above the clocks of the image
TARGETS = {"clk_sdram": 133.0, "clk_core": 120.0, "clk_eth": 166.0}


def utilization(report):
    used = {}
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        entry = report.get("utilization", {}).get(kind)
        if entry is not None:
            used[kind] = entry["used"]
    return used


def worst_path(report, clock):
    for path in report.get("critical_paths", []):
        if path.get("from") == "posedge " + clock and path.get("to") == "posedge " + clock:
            steps = path.get("path", [])
            if not steps:
                return None
            total = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"]
            end = steps[-1]["to"]["cell"]
            logic = sum(1 for step in steps if step["type"] == "logic")
            return total, start, end, logic
    return None


def main():
    arguments = sys.argv[1:]
    targets = dict(TARGETS)
    while "--target" in arguments:
        index = arguments.index("--target")
        clock, _, value = arguments[index + 1].partition("=")
        targets[clock] = float(value)
        del arguments[index:index + 2]
    if len(arguments) < 2:
        print("usage: summary.py OUT BLOCK... [--target CLOCK=MHZ]")
        return 1
    out = arguments[0]
    failures = 0
    print("%-18s %-10s %8s %8s %6s %6s %5s  %s" % ("block", "clock", "MHz", "target", "LUT", "FF", "EBR", "worst path"))
    for block in arguments[1:]:
        path = os.path.join(out, block + "_report.json")
        log = os.path.join(out, block + "_pnr.log")
        if not os.path.exists(path):
            print("FAIL %s: no report %s" % (block, path))
            failures += 1
            continue
        report = json.load(open(path))
        fmax = report.get("fmax", {})
        if not fmax:
            print("FAIL %s: the report has no clock" % block)
            failures += 1
            continue
        text = open(log).read() if os.path.exists(log) else ""
        if re.search(r"^ERROR", text, re.MULTILINE):
            print("FAIL %s: the log of nextpnr reports an error" % block)
            failures += 1
        used = utilization(report)
        for clock, figures in sorted(fmax.items()):
            achieved = figures.get("achieved")
            target = targets.get(clock.replace("posedge ", ""))
            if achieved is None or target is None:
                print("FAIL %s: clock %s has no figure or no target" % (block, clock))
                failures += 1
                continue
            worst = worst_path(report, clock)
            described = "%.2f ns, %s to %s, %d logic steps" % worst if worst else "none reported"
            verdict = "" if achieved >= target else "  FAIL below target"
            failures += achieved < target
            print("%-18s %-10s %8.1f %8.1f %6s %6s %5s  %s%s" % (
                block, clock, achieved, target, used.get("TRELLIS_COMB", "?"), used.get("TRELLIS_FF", "?"),
                used.get("DP16KD", "?"), described, verdict))
    print("%d failures" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
