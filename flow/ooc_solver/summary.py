#!/usr/bin/env python3
"""Out-of-context figures of solver_partition"""

import json
import pathlib
import re
import sys

MULTIPLIERS = 48
BLOCK_RAMS = 28
PACKED_CELLS = 14000
FREQUENCY = 120
CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def hierarchy_counts(path):
    """Cell counts of the whole design from a Yosys stat report."""
    if not path.exists():
        fail(f"{path} missing")
    text = path.read_text()
    # with kept submodules the totals follow 'design hierarchy', otherwise the only module
    start = text.rfind("=== design hierarchy ===")
    section = text[start:] if start >= 0 else text
    counts = {}
    for line in section.splitlines():
        match = re.match(r"^\s+(\d+)\s+(\$?[A-Za-z_0-9]+)\s*$", line)
        if match and match.group(2) not in counts:
            counts[match.group(2)] = int(match.group(1))
    return counts


def place_and_route(log_path, report_path):
    if not log_path.exists():
        fail(f"{log_path} missing")
    log = log_path.read_text()
    found = re.findall(r"Max frequency for clock '(\w+)': ([0-9.]+) MHz", log)
    if not found:
        fail(f"{log_path}: no routed Max frequency line")
    if "Program finished normally" not in log and "Routing complete" not in log:
        fail(f"{log_path}: router did not finish")
    usage = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        match = re.search(rf"{name}:\s+(\d+)/\s*(\d+)", log)
        if not match:
            fail(f"{log_path}: no utilisation line for {name}")
        usage[name] = int(match.group(1))
    if not report_path.exists():
        fail(f"{report_path} missing")
    report = json.loads(report_path.read_text())
    paths = report.get("critical_paths", [])
    if not paths:
        fail(f"{report_path}: no critical path")
    steps = paths[0]["path"]
    start = steps[0]["from"]["cell"]
    end = steps[-1]["to"]["cell"]
    logic = sum(step["delay"] for step in steps if step["type"] != "routing")
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    return float(found[-1][1]), usage, (start, end, logic, routing)


def short(cell):
    return cell if len(cell) <= 60 else cell[:57] + "..."


def main():
    if len(sys.argv) != 2:
        fail("usage: summary.py <output folder>")
    out = pathlib.Path(sys.argv[1])

    before = hierarchy_counts(out / "rtl_stat.txt")
    after = hierarchy_counts(out / "synth_stat.txt")
    for cell in CELLS:
        after.setdefault(cell, 0)
    if before.get("$mul", 0) != MULTIPLIERS:
        fail(f"{before.get('$mul', 0)} multiplications in the RTL, expected {MULTIPLIERS}")
    if after["MULT18X18D"] != MULTIPLIERS:
        fail(f"{after['MULT18X18D']} MULT18X18D after synthesis, expected {MULTIPLIERS}; some became LUTs")
    if after["DP16KD"] != BLOCK_RAMS:
        fail(f"{after['DP16KD']} DP16KD after synthesis, expected {BLOCK_RAMS}")

    lut_equivalent = after["LUT4"] + 2 * after["CCU2C"]
    print("synthesis")
    print(f"  LUT4 {after['LUT4']}, CCU2C {after['CCU2C']} (LUT4 equivalent {lut_equivalent}), "
          f"TRELLIS_FF {after['TRELLIS_FF']}, TRELLIS_DPR16X4 {after['TRELLIS_DPR16X4']}, "
          f"DP16KD {after['DP16KD']}, MULT18X18D {after['MULT18X18D']} from {before['$mul']} multiplications")

    runs = sorted(out.glob("pnr_*.log"))
    if not runs:
        fail(f"no place-and-route log in {out}")
    rows = []
    for log_path in runs:
        name = log_path.stem[len("pnr_"):]
        fmax, usage, path = place_and_route(log_path, out / f"report_{name}.json")
        rows.append((name, fmax, usage, path))

    print("place and route")
    print("| Run | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Worst path |")
    print("|---|---|---|---|---|---|---|")
    for name, fmax, usage, (start, end, logic, routing) in rows:
        print(f"| {name} | {fmax:.2f} | {usage['TRELLIS_COMB']} | {usage['TRELLIS_FF']} | {usage['DP16KD']} | "
              f"{usage['MULT18X18D']} | {short(start)} to {short(end)}, {logic:.2f} ns logic, "
              f"{routing:.2f} ns routing |")
    best = max(fmax for _, fmax, _, _ in rows)
    worst = min(fmax for _, fmax, _, _ in rows)
    cells = max(usage["TRELLIS_COMB"] for _, _, usage, _ in rows)
    print(f"Fmax {worst:.2f} to {best:.2f} MHz against {FREQUENCY} MHz: "
          f"{'met on every seed' if worst >= FREQUENCY else 'not met'}")
    print(f"TRELLIS_COMB {cells} against about {PACKED_CELLS}: {'met' if cells <= PACKED_CELLS else 'not met'}")


if __name__ == "__main__":
    main()
