#!/usr/bin/env python3
# Summary of the out-of-context runs of the Ethernet unit

import argparse
import json
import os
import re
import sys


def cell_counts(stat_path):
    counts = {}
    with open(stat_path) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    return counts


def worst_path(report, clock):
    for path in report.get("critical_paths", []):
        if path.get("from") == "posedge " + clock and path.get("to") == "posedge " + clock:
            steps = path["path"]
            total = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"]
            end = steps[-1]["to"]["cell"]
            return total, start, end
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--tops", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    args = parser.parse_args()

    failed = False
    print("| Top | Seed | Clock | Fmax MHz | Target | Worst path |")
    print("|---|---|---|---|---|---|")
    for top in args.tops:
        stat = os.path.join(args.build, top + ".stat.txt")
        if not os.path.exists(stat):
            print("FAIL: %s is missing" % stat)
            failed = True
        else:
            counts = cell_counts(stat)
            if "LUT4" not in counts or "TRELLIS_FF" not in counts:
                print("FAIL: no LUT4 or TRELLIS_FF count in %s" % stat)
                failed = True
            print("cells of %s: %s" % (top, ", ".join("%s %d" % item for item in sorted(counts.items()))),
                  file=sys.stderr)
        for seed in args.seeds:
            path = os.path.join(args.build, "%s.%s.report.json" % (top, seed))
            try:
                with open(path) as handle:
                    report = json.load(handle)
            except (OSError, ValueError) as error:
                print("FAIL: %s unreadable (%s)" % (path, error))
                failed = True
                continue
            fmax = report.get("fmax", {})
            if not fmax:
                print("FAIL: no clock in %s" % path)
                failed = True
            for clock, figures in sorted(fmax.items()):
                achieved = figures.get("achieved")
                if achieved is None:
                    print("FAIL: no figure for %s in %s" % (clock, path))
                    failed = True
                    continue
                worst = worst_path(report, clock)
                where = "%.2f ns, %s to %s" % worst if worst else "not reported"
                verdict = "" if achieved >= args.target else " FAIL"
                failed = failed or achieved < args.target
                print("| %s | %s | %s | %.1f%s | %.0f | %s |" % (top, seed, clock, achieved, verdict,
                                                                args.target, where))
    print("ooc eth: %s" % ("FAILED" if failed else "all clocks met"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
