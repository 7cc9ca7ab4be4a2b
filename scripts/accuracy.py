#!/usr/bin/env python3
# Bit-exact model against the ideal-switch reference

import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys
import threading
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ("boost", "boost_dcm", "drive", "pv_npc")
LIMIT = 2.0
STEP = 1e-6
STATE_SCALE = 2 ** 31
TOOL_TIMEOUT = 3600

PRINT_LOCK = threading.Lock()


class Failure(Exception):
    pass


def say(text):
    with PRINT_LOCK:
        print(f"accuracy: {text}", flush=True)


def run_tool(case, label, command, log, env=None):
    say(f"{case}: {label}: {' '.join(shlex.quote(str(part)) for part in command)}")
    started = time.monotonic()
    try:
        result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT,
                                env=env, timeout=TOOL_TIMEOUT)
    except FileNotFoundError:
        raise Failure(f"{label}: cannot run {command[0]}") from None
    except subprocess.TimeoutExpired:
        raise Failure(f"{label}: timed out after {TOOL_TIMEOUT} s") from None
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        raise Failure(f"{label} exited with {result.returncode}: {' | '.join(tail)}")
    say(f"{case}: {label} done in {time.monotonic() - started:.1f} s")
    return result.stdout


def python_env(package):
    env = dict(os.environ)
    env["PYTHONPATH"] = str(ROOT / package)
    return env


def read_trace(path, steps, label):
    if not path.exists():
        raise Failure(f"{label}: {path} was not written")
    with open(path) as handle:
        header = handle.readline().strip().split(",")
    if not header or header[0] != "step":
        raise Failure(f"{label}: {path} does not start with a 'step' column")
    try:
        data = np.loadtxt(path, delimiter=",", skiprows=1, ndmin=2)
    except ValueError as error:
        raise Failure(f"{label}: {path}: unparsed line ({error})") from None
    if data.shape != (steps, len(header)):
        raise Failure(f"{label}: {path} has {data.shape[0]} rows of {data.shape[1]} columns, "
                      f"expected {steps} of {len(header)}")
    if not np.array_equal(data[:, 0], np.arange(steps)):
        raise Failure(f"{label}: {path}: steps are not 0 to {steps - 1} in order")
    if not np.all(np.isfinite(data)):
        raise Failure(f"{label}: {path} holds a value that is not finite")
    return {name: data[:, index] for index, name in enumerate(header)}


def read_summary(text, label):
    summary = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(\S+) (-?\d+)", line.strip())
        if not match:
            raise Failure(f"{label}: unparsed summary line '{line}'")
        summary[match.group(1)] = int(match.group(2))
    return summary


def judged(state):
    return state["kind"] in ("inductor", "capacitor") or state["kind"] == "machine" and state["unit"] == "A"


def compare(case, meta, model, reference):
    rows = []
    for part in ("A", "B"):
        for state in meta["partitions"].get(part, {}).get("states", []):
            if state["kind"] == "oscillator":
                continue
            column = f"{part}.x{state['index']}"
            if column not in model:
                raise Failure(f"model trace has no column {column} for {state['name']}")
            if state["name"] not in reference:
                raise Failure(f"reference trace has no column {state['name']}")
            fullscale = float(state["fullscale"])
            if not fullscale > 0:
                raise Failure(f"{state['name']} has full scale {fullscale}")
            error = model[column] * fullscale / STATE_SCALE - reference[state["name"]]
            rms = 100 * math.sqrt(float(np.mean(error ** 2))) / fullscale
            largest = 100 * float(np.max(np.abs(error))) / fullscale
            rows.append({"circuit": case, "partition": part, "state": state["name"], "kind": state["kind"],
                         "unit": state["unit"], "fullscale": fullscale, "rms": rms, "largest": largest,
                         "judged": judged(state), "pass": rms <= LIMIT or not judged(state)})

    # machine speed, listed beside the states and not judged
    machine = meta.get("machine")
    if machine:
        name = f"{machine['name']}.speed"
        if "speed" not in model:
            raise Failure(f"model trace has no column speed for {name}")
        if name not in reference:
            raise Failure(f"reference trace has no column {name}")
        fullscale = float(machine["speed_fullscale"])
        error = model["speed"] * fullscale / STATE_SCALE - reference[name]
        rows.append({"circuit": case, "partition": machine["partition"], "state": name, "kind": "speed",
                     "unit": "rad/s", "fullscale": fullscale,
                     "rms": 100 * math.sqrt(float(np.mean(error ** 2))) / fullscale,
                     "largest": 100 * float(np.max(np.abs(error))) / fullscale, "judged": False, "pass": True})
    if not any(row["judged"] for row in rows):
        raise Failure("no inductor current or capacitor voltage to compare")
    return rows


def convergence(model, summary):
    figures = {}
    for part in ("A", "B"):
        for column in (f"{part}.passes", f"{part}.converged"):
            if column not in model:
                raise Failure(f"model trace has no column {column}")
        figures[f"{part}.nonconv"] = int(np.sum(model[f"{part}.converged"] == 0))
        figures[f"{part}.passes"] = int(np.max(model[f"{part}.passes"]))
        for key in ("nonconv", "saturated"):
            if f"{part}.{key}" not in summary:
                raise Failure(f"model summary has no {part}.{key}")
        figures[f"{part}.saturated"] = summary[f"{part}.saturated"]
        if summary[f"{part}.nonconv"] != figures[f"{part}.nonconv"]:
            raise Failure(f"model summary counts {summary[f'{part}.nonconv']} non-converged steps in {part}, "
                          f"its trace {figures[f'{part}.nonconv']}")
    if summary.get("overruns", -1) != 0:
        raise Failure(f"model reports {summary.get('overruns', 'no')} overruns")
    for part in ("A", "B"):
        for key in ("first_cycle", "worst_cycle", "unresolved"):
            if f"{part}.{key}" not in summary:
                raise Failure(f"model summary has no {part}.{key}")
            figures[f"{part}.{key}"] = summary[f"{part}.{key}"]
    return figures


def run_case(case, options, hilsim):
    work = options.work / case
    work.mkdir(parents=True, exist_ok=True)
    netlist = ROOT / "tests" / "cases" / f"{case}.cir"
    if not netlist.exists():
        raise Failure(f"{netlist.relative_to(ROOT)} is missing")
    steps = int(round(options.duration / STEP))

    # compile image, description and stimulus
    run_tool(case, "compile", [sys.executable, "-m", "hilc", netlist, "-o", work, "--name", case,
                               "--duration", repr(options.duration), "--inputs", options.inputs],
             work / "compile.log", python_env("compiler"))
    image, meta_path, stimulus = (work / f"{case}{suffix}" for suffix in (".img", ".meta.json", ".stim"))
    for path in (image, meta_path, stimulus):
        if not path.exists():
            raise Failure(f"compiler did not write {path.name}")
    meta = json.loads(meta_path.read_text())
    inputs = int(meta.get("external_inputs", 8))

    # run the bit-exact model
    stdout = run_tool(case, "model", [hilsim, "--image", image, "--stim", stimulus, "--steps", steps,
                                      "--inputs", inputs, "--trace", work / "model.csv", "--summary"],
                      work / "model.log")
    summary = read_summary(stdout, "model")

    # run the reference over the same stimulus
    run_tool(case, "reference", [sys.executable, "-m", "hilref", netlist, stimulus, "--steps", steps,
                                 "--trace", work / "reference.csv", "--summary", work / "reference.json",
                                 "--progress", 20000], work / "reference.log", python_env("reference"))
    counts = json.loads((work / "reference.json").read_text())
    if counts.get("steps") != steps:
        raise Failure("reference summary does not cover the run")
    if counts["unresolved"] or counts["impulsive"]:
        raise Failure(f"reference reports {counts['unresolved']} unresolved conduction states and "
                      f"{counts['impulsive']} impulsive topology changes")

    model = read_trace(work / "model.csv", steps, "model")
    reference = read_trace(work / "reference.csv", steps, "reference")
    rows = compare(case, meta, model, reference)
    figures = convergence(model, summary)
    figures["events"] = counts["diode_events"]
    figures["reference_seconds"] = counts["seconds"]
    for row in rows:
        say(f"{case}: {row['partition']}.{row['state']:<12} RMS {row['rms']:7.3f} % of "
            f"{row['fullscale']:g} {row['unit']}, largest {row['largest']:7.2f} %"
            f"{'' if row['judged'] else ' (not judged)'}{'' if row['pass'] else '  MISS'}")
    say(f"{case}: non-converged steps A {figures['A.nonconv']} B {figures['B.nonconv']}, "
        f"largest passes A {figures['A.passes']} B {figures['B.passes']}, "
        f"latest pass end A {figures['A.worst_cycle']} B {figures['B.worst_cycle']}")
    return rows, figures


def build_model(options):
    if options.hilsim:
        hilsim = pathlib.Path(options.hilsim)
        if not hilsim.exists():
            raise Failure(f"{hilsim} does not exist")
        return hilsim
    directory = options.work / "model"
    say(f"building the model in {directory}")
    command = ["make", "-C", ROOT / "model", f"BUILD_DIR={directory}", "hilsim"]
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"model build failed: {' | '.join(result.stderr.strip().splitlines()[-5:])}")
    return directory / "hilsim"


def commit_note():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, cwd=ROOT, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, cwd=ROOT, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (git failed)"
    changed = sorted({line[3:].split("/")[0] for line in status.stdout.splitlines() if line.strip()})
    note = f"`{head.stdout.strip()}`"
    if changed:
        note += f", with uncommitted changes in {', '.join(changed)}"
    return note


def write_record(path, options, results, failures):
    lines = [f"# Accuracy run over {options.duration * 1e3:g} ms", "",
             f"Commit: {commit_note()}", "",
             f"Command: `python3 scripts/accuracy.py {' '.join(shlex.quote(arg) for arg in sys.argv[1:])}`", "",
             "| Circuit | State | Full scale | RMS error, % FS | Largest error, % FS | Result |",
             "|---|---|---|---|---|---|"]
    for case in options.cases:
        if case not in results:
            continue
        for row in results[case][0]:
            result = "pass" if row["pass"] else "MISS"
            if not row["judged"]:
                result = "not judged"
            lines.append(f"| {case} | {row['partition']}.{row['state']} | {row['fullscale']:g} {row['unit']} | "
                         f"{row['rms']:.3f} | {row['largest']:.2f} | {result} |")
    lines += ["", f"Columns: {32 + options.inputs} ({options.inputs} external inputs)", "",
              "| Circuit | Non-converged steps A / B | Largest passes A / B | First decision A / B | "
              "Latest pass end A / B | Saturated steps A / B | Reference conduction events |",
              "|---|---|---|---|---|---|---|"]
    for case in options.cases:
        if case not in results:
            continue
        figures = results[case][1]
        lines.append(f"| {case} | {figures['A.nonconv']} / {figures['B.nonconv']} | {figures['A.passes']} / "
                     f"{figures['B.passes']} | {figures['A.first_cycle']} / {figures['B.first_cycle']} | "
                     f"{figures['A.worst_cycle']} / {figures['B.worst_cycle']} | "
                     f"{figures['A.saturated']} / {figures['B.saturated']} | {figures['events']} |")
    if failures:
        lines += ["", "Runs that did not complete:", ""]
        lines += [f"- {case}: {message}" for case, message in failures.items()]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    say(f"record written to {path}")


def main():
    parser = argparse.ArgumentParser(description="RMS error of the bit-exact model against the reference")
    parser.add_argument("--duration", type=float, default=0.1, help="simulated seconds (default 0.1)")
    parser.add_argument("--cases", nargs="+", default=list(CASES), help="circuits in tests/cases")
    parser.add_argument("--jobs", type=int, default=3, choices=(1, 2, 3), help="circuits run side by side")
    parser.add_argument("--inputs", type=int, default=8, choices=(8, 12),
                        help="external inputs per partition, 8 for 40 columns or 12 for 44 (default 8)")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "reference" / "accuracy",
                        help="directory for images and traces")
    parser.add_argument("--hilsim", help="use this model binary instead of building one")
    parser.add_argument("--record", type=pathlib.Path, help="markdown run record to write")
    options = parser.parse_args()
    if options.duration < STEP:
        parser.error("--duration must cover at least one step")
    options.work = options.work.resolve()
    started = time.monotonic()

    results, failures = {}, {}
    try:
        hilsim = build_model(options)
    except Failure as error:
        say(f"error: {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_case, case, options, hilsim): case for case in options.cases}
        for future in concurrent.futures.as_completed(futures):
            case = futures[future]
            try:
                results[case] = future.result()
            except Failure as error:
                failures[case] = str(error)
                say(f"{case}: FAILED: {error}")

    misses = [f"{row['circuit']} {row['partition']}.{row['state']} {row['rms']:.3f} %"
              for case in results for row in results[case][0] if not row["pass"]]
    misses += [f"{case} {figures['A.nonconv']} / {figures['B.nonconv']} non-converged steps"
               for case, (_, figures) in results.items() if figures["A.nonconv"] or figures["B.nonconv"]]
    if options.record:
        write_record(options.record, options, results, failures)
    say(f"{len(results)} of {len(options.cases)} circuits compared in {time.monotonic() - started:.0f} s, "
        f"{len(misses)} figures above {LIMIT} % of full scale or with non-converged steps")
    for miss in misses:
        say(f"miss: {miss}")
    for case, message in failures.items():
        say(f"failed: {case}: {message}")
    return 0 if not misses and not failures else 1


if __name__ == "__main__":
    sys.exit(main())
