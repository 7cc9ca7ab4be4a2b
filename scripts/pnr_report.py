#!/usr/bin/env python3
# Place and route report excerpt

import argparse
import json
import os
import re
import subprocess
import sys

FMAX_RE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
UTIL_RE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")
HOLD_RE = re.compile(r"(\d+) Hold/min time violations")
SEGMENT_RE = re.compile(r"^(?:Info|Warning|ERROR):\s+([a-z-]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:Source|Net)\s")
LOGIC_SEGMENTS = ("clk-to-q", "source", "logic", "setup", "hold")
RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("flip-flop", "TRELLIS_FF"),
    ("LUT RAM", "TRELLIS_RAMW"),
    ("EBR", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("PLL", "EHXPLLL"),
    ("global buffer", "DCCA"),
    ("I/O", "TRELLIS_IO"),
    ("I/O logic", "IOLOGIC"),
]


def read_clocks(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    header = lines[0]
    rows = []
    for fields in lines[1:]:
        row = dict(zip(header, fields))
        row["mhz"] = float(row["mhz"])
        row["names"] = row["names"].split(",")
        rows.append(row)
    return rows


def clock_key(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    name = name.split("$", 1)[0] or name
    return name, name.split(".")[-1]


def match_clock(net, clocks):
    full, leaf = clock_key(net)
    found = [row for row in clocks if full in row["names"] or leaf in row["names"]]
    return found[0] if len(found) == 1 else None


def parse_log(text):
    result = {"fmax": {}, "utilization": {}, "hold_violations": 0, "hold_slacks": [], "errors": [],
              "finished": False, "version": None}
    in_util = False
    hold_total = None
    for line in text.splitlines():

        # Each listed hold path ends on its hold segment, whose running total is the path's slack.
        if "Hold/min time violations (showing" in line:
            result["hold_slacks"] = []
        if "Hold/min time violation for" in line:
            hold_total = 0.0
        elif hold_total is not None:
            match = SEGMENT_RE.match(line)
            if match:
                hold_total = float(match.group(3))
            elif re.search(r"ns logic, [-\d.]+ ns routing", line):
                result["hold_slacks"].append(hold_total)
                hold_total = None

        match = FMAX_RE.search(line)
        if match:
            # a later report, after routing, replaces the estimate after placement
            result["fmax"][match.group(1)] = {"achieved": float(match.group(2)), "constraint": float(match.group(4))}
        if line.startswith("Info: Device utilisation:"):
            in_util = True
            result["utilization"] = {}
            continue
        if in_util:
            match = UTIL_RE.match(line)
            if match:
                result["utilization"][match.group(1)] = {"used": int(match.group(2)), "available": int(match.group(3))}
                continue
            in_util = False
        match = HOLD_RE.search(line)
        if match:
            result["hold_violations"] = int(match.group(1))
        if line.startswith("ERROR:"):
            result["errors"].append(line)
        if "Program finished normally" in line:
            result["finished"] = True
    return result


def load(log_path, report_path):
    log = parse_log(open(log_path, errors="replace").read()) if os.path.isfile(log_path) else None
    report = None
    if report_path and os.path.isfile(report_path):
        report = json.load(open(report_path))
    return log, report


def merged(log, report):
    fmax = dict(log["fmax"]) if log else {}
    utilization = dict(log["utilization"]) if log else {}
    if report:
        fmax.update({name: {"achieved": float(v["achieved"]), "constraint": float(v["constraint"])}
                     for name, v in report.get("fmax", {}).items()})
        utilization.update(report.get("utilization", {}))
    return fmax, utilization


def worst_paths(report, net):
    # the critical paths that nextpnr reports from and to one clock
    paths = []
    for path in (report or {}).get("critical_paths", []):
        if path.get("from", "").split(" ", 1)[-1] != net or path.get("to", "").split(" ", 1)[-1] != net:
            continue
        logic = sum(step["delay"] for step in path["path"] if step["type"] in LOGIC_SEGMENTS)
        routing = sum(step["delay"] for step in path["path"] if step["type"] not in LOGIC_SEGMENTS)
        steps = sum(1 for step in path["path"] if step["type"] == "logic")
        cells = [step["from"]["cell"] for step in path["path"]] + [path["path"][-1]["to"]["cell"]]
        paths.append({"start": cells[0], "end": cells[-1], "total": logic + routing, "logic": logic,
                      "routing": routing, "steps": steps, "units": units_on(cells)})
    return paths


def units_on(cells):
    # the hierarchy below hil_core, or the top level, of each cell along a path, in order
    units = []
    for cell in cells:
        parts = cell.split(".")
        if parts[0] == "u_core" and len(parts) > 2:
            unit = ".".join(parts[:2])
        else:
            unit = parts[0] if len(parts) > 1 else "top"
        if not units or units[-1] != unit:
            units.append(unit)
    return units


def path_lines(rows, report):
    lines = []
    for row in rows:
        if row["met"]:
            continue
        paths = worst_paths(report, row["net"])
        if not paths:
            lines.append(f"{row['clock']} misses its target and the report lists no path for it.")
            continue
        lines += [f"Worst path of {row['clock']}:", "",
                  "| From | To | Delay ns | Logic | Routing | Logic steps | Units |", "|---|---|---|---|---|---|---|"]
        for path in paths:
            lines.append(f"| `{path['start']}` | `{path['end']}` | {path['total']:.2f} | "
                         f"{path['logic']:.2f} ns, {path['logic'] / path['total']:.0%} | "
                         f"{path['routing']:.2f} ns, {path['routing'] / path['total']:.0%} | {path['steps']} | "
                         f"{' > '.join(path['units'])} |")
        lines.append("")
    return lines


def hold_text(log):
    if log is None:
        return "Hold: no log, so not checked."
    if not log["finished"]:
        return "Hold: nextpnr did not finish, so hold was not checked."
    if not log["hold_violations"]:
        return ("Hold: 0 violations. nextpnr lists hold paths only when they fail, so a clean run has no "
                "worst hold slack figure.")
    worst = min(log["hold_slacks"]) if log["hold_slacks"] else None
    figure = f"worst listed slack {worst:.2f} ns" if worst is not None else "no slack figure parsed"
    return f"Hold: {log['hold_violations']} violations, {figure}."


def floorplan_lines(fill_path, regions_path):
    lines = []
    for label, path in (("Region fill before placement", fill_path), ("Cells against their regions", regions_path)):
        if not path:
            continue
        if not os.path.isfile(path):
            lines += [f"{label}: no report at {path}.", ""]
            continue
        text = [line for line in open(path).read().splitlines() if line.startswith("|") or "floorplan:" in line]
        lines += [f"{label}:", ""] + text + [""]
    return lines


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown (not a git checkout)"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


def clock_rows(fmax, clocks):
    rows = []
    for net, values in sorted(fmax.items()):
        target = match_clock(net, clocks)
        wanted = target["mhz"] if target else None
        achieved = values["achieved"]
        met = wanted is not None and achieved >= wanted
        rows.append({
            "net": net,
            "clock": target["clock"] if target else "unlisted",
            "target": wanted,
            "constraint": values["constraint"],
            "achieved": achieved,
            "met": met,
        })
    return rows


def markdown(seed, log, report, clocks, settings, picture, floorplan=(None, None)):
    fmax, utilization = merged(log, report)
    lines = [f"# Place and route, seed {seed}", ""]
    lines += ["| Item | Value |", "|---|---|"]
    lines.append(f"| Commit | {commit()} |")
    for key in ("device", "placer", "options"):
        if key in settings:
            lines.append(f"| {key.capitalize()} | {settings[key]} |")
    finished = bool(log and log["finished"])
    lines.append(f"| nextpnr | {'finished' if finished else 'did not finish'} |")
    lines.append("")

    lines += ["| Clock | nextpnr net | Target MHz | Constraint MHz | Achieved MHz | Margin | Result |",
              "|---|---|---|---|---|---|---|"]
    for row in clock_rows(fmax, clocks):
        target = f"{row['target']:g}" if row["target"] else "none"
        margin = f"{(row['achieved'] / row['target'] - 1) * 100:+.1f}%" if row["target"] else ""
        lines.append(f"| {row['clock']} | `{row['net']}` | {target} | {row['constraint']:g} | {row['achieved']:.2f} | "
                     f"{margin} | {'met' if row['met'] else 'MISSED'} |")
    if not fmax:
        lines.append("| none | no clock report found | | | | | MISSED |")
    lines.append("")
    lines += path_lines(clock_rows(fmax, clocks), report)
    lines += [hold_text(log), ""]

    lines += ["| Resource | Cell | Used | Available | Share |", "|---|---|---|---|---|"]
    for label, cell in RESOURCES:
        if cell in utilization:
            used, available = utilization[cell]["used"], utilization[cell]["available"]
            lines.append(f"| {label} | {cell} | {used} | {available} | {100 * used / max(available, 1):.1f}% |")
    lines.append("")
    lines += floorplan_lines(*floorplan)
    if log and log["errors"]:
        lines += ["Errors from the log:", "", "```"] + log["errors"][:10] + ["```", ""]
    if picture:
        lines += [f"![placement, seed {seed}]({picture})", ""]
    return "\n".join(lines)


def summary(folders, clocks):
    # one column a seed
    seeds, figures = [], []
    for folder in folders:
        seeds.append(os.path.basename(os.path.normpath(folder)).replace("seed", ""))
        log, report = load(os.path.join(folder, "nextpnr.log"), os.path.join(folder, "report.json"))
        fmax, utilization = merged(log, report)
        rows = {row["clock"]: row for row in clock_rows(fmax, clocks)}
        figures.append((log, rows, utilization, os.path.isfile(os.path.join(folder, "done")), report))
    lines = ["# Place and route, seeds side by side", "", f"Commit {commit()}.", ""]
    lines.append("| Clock | Target MHz | " + " | ".join(f"Seed {seed}" for seed in seeds) + " |")
    lines.append("|---|---|" + "---|" * len(seeds))
    for clock in clocks:
        cells = []
        for _, rows, _, _, _ in figures:
            row = rows.get(clock["clock"])
            cells.append(f"{row['achieved']:.2f}{'' if row['met'] else ' MISSED'}" if row else "none")
        lines.append(f"| {clock['clock']} | {clock['mhz']:g} | " + " | ".join(cells) + " |")
    hold = [str(log["hold_violations"]) if log and log["finished"] else "not reached" if log else "no log"
            for log, _, _, _, _ in figures]
    lines.append("| hold violations | 0 | " + " | ".join(hold) + " |")
    worst = [f"{min(log['hold_slacks']):.2f} ns" if log and log["hold_slacks"] else "none listed"
             if log and log["finished"] else "not reached" for log, _, _, _, _ in figures]
    lines.append("| worst hold slack | | " + " | ".join(worst) + " |")
    for label, cell in RESOURCES[:5]:
        used = [str(utilization.get(cell, {}).get("used", "none")) for _, _, utilization, _, _ in figures]
        lines.append(f"| {label} | | " + " | ".join(used) + " |")
    verdict = ["met" if passed else "FAILED" for _, _, _, passed, _ in figures]
    lines.append("| sign-off check | | " + " | ".join(verdict) + " |")
    lines.append("")

    # worst path of every failing clock, seed by seed
    for seed, (_, rows, _, _, report) in zip(seeds, figures):
        failing = [row for row in rows.values() if not row["met"]]
        if failing:
            lines += [f"## Seed {seed}", ""] + path_lines(failing, report)
    return "\n".join(lines), all(passed for _, _, _, passed, _ in figures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--clocks", default="flow/clocks.tsv")
    parser.add_argument("--seed")
    parser.add_argument("--summary", nargs="+", help="run folders to put side by side")
    parser.add_argument("--device", default="")
    parser.add_argument("--placer", default="")
    parser.add_argument("--options", default="")
    parser.add_argument("--picture")
    parser.add_argument("--floorplan", help="region fill written by the floorplan script")
    parser.add_argument("--regions", help="check of the placed cells against their regions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.summary:
        text, met = summary(args.summary, read_clocks(args.clocks))
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(text)
        print(f"pnr_report: wrote {args.out}")
        return 0 if met else 1
    if not args.log or not args.seed:
        parser.error("--log and --seed are needed without --summary")
    log, report = load(args.log, args.report)
    if log is None:
        print(f"pnr_report: no log at {args.log}")
    settings = {key: value for key, value in (("device", args.device), ("placer", args.placer),
                                              ("options", args.options)) if value}
    picture = args.picture if args.picture and os.path.isfile(args.picture) else None
    if picture and os.path.dirname(picture) == os.path.dirname(args.out):
        picture = os.path.basename(picture)
    text = markdown(args.seed, log, report, read_clocks(args.clocks), settings, picture,
                    (args.floorplan, args.regions))
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pnr_report: wrote {args.out}")
    return 0 if log is not None else 1


if __name__ == "__main__":
    sys.exit(main())
