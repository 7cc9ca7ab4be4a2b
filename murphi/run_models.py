#!/usr/bin/env python3
# Murphi model runner

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_BUILD = os.path.join(HERE, "..", "build", "murphi")
TIME_LIMIT = 300
THREADS = 2

MESSAGE_SIZES = {
    "rounds": {"ROUNDS": "3", "RESTARTS": "1", "EPOCHS": "1"},
    "reset": {"ROUNDS": "1", "RESTARTS": "1", "EPOCHS": "2"},
    "reset-rounds": {"ROUNDS": "3", "RESTARTS": "0", "EPOCHS": "2"},
}


def message_run(name, size, expect, **settings):
    values = dict(MESSAGE_SIZES[size])
    values.update(settings)
    return {"name": "messages/" + name, "model": "messages.m",
            "set": values, "expect": expect}


def pipeline_run(name, expect, **settings):
    return {"name": "pipeline/" + name, "model": "pipeline.m",
            "set": settings, "expect": expect}


RUNS = [
    # message model, good sizes
    message_run("rounds", "rounds", "pass"),
    message_run("reset", "reset", "pass"),
    message_run("reset-rounds", "reset-rounds", "pass"),

    # message model, broken variants
    message_run("no-epoch-check", "reset", ["request with a wrong epoch executed"],
                FAULT="F_NO_EPOCH_CHECK"),
    message_run("no-epoch-check-effects", "reset", ["host trigger executed twice"],
                FAULT="F_NO_EPOCH_CHECK", OBSERVE_ORDER="false", REOPEN_ON_SESSION="true"),
    message_run("no-session-check", "rounds", ["request of an old session executed"],
                FAULT="F_NO_SESSION_CHECK"),
    message_run("no-session-check-effects", "rounds",
                ["commit executed that the host did not intend"],
                FAULT="F_NO_SESSION_CHECK", OBSERVE_ORDER="false", STRICT_HOST="false",
                TRIGGERS="0"),
    message_run("execute-all-but-last", "rounds", ["request executed twice or out of order"],
                FAULT="F_EXECUTE_ALL_BUT_LAST"),
    message_run("unnamed-commit-effects", "rounds", ["half-written bank made active"],
                FAULT="F_UNNAMED_COMMIT", OBSERVE_ORDER="false", TRIGGERS="0"),
    message_run("no-replay", "reset", ["host received a response it does not expect"],
                FAULT="F_NO_REPLAY"),
    message_run("host-no-retry", "reset", ["host can always finish"],
                FAULT="F_HOST_NO_RETRY"),
    message_run("host-assumes-trigger", "reset",
                ["host finished without its trigger or its commits"],
                FAULT="F_HOST_ASSUMES_TRIGGER"),
    message_run("host-ignores-pending", "rounds",
                ["host view of the active bank matches the core"],
                FAULT="F_HOST_IGNORES_PENDING"),
    message_run("no-restart", "rounds",
                ["cover not hit: old COMMIT in flight while a later session rewrites its bank"],
                RESTARTS="0"),
    message_run("no-trigger", "reset",
                ["cover not hit: executed TRIGGER retried after an Ethernet reset"],
                TRIGGERS="0"),
    message_run("too-few-sequence-numbers", "rounds", ["host ran out of sequence numbers"],
                SEQS="11"),
    message_run("too-few-sessions", "reset", ["host ran out of session numbers"],
                SESSIONS="2"),

    # pipeline model
    pipeline_run("design", "pass"),
    pipeline_run("design-deep", "pass", RX_DEPTH="3", GATE_RESETS="2"),
    pipeline_run("patient-host", ["cover not hit: duplicate waits while its request executes"],
                 PATIENT_HOST="true"),
    pipeline_run("no-gate-reset", ["cover not hit: gate reset while a commit is pending",
                                   "cover not hit: gate reset while the inactive bank is half-written"],
                 GATE_RESETS="0"),
    pipeline_run("no-ethernet-reset", ["cover not hit: Ethernet reset while a bank write is held",
                                       "cover not hit: Ethernet reset ended while a bank write is held"],
                 ETH_RESETS="0"),
    pipeline_run("no-stall", ["two stages own one request"], FAULT="F_NO_STALL"),
    pipeline_run("no-stall-effects", ["host trigger executed twice"],
                 FAULT="F_NO_STALL", OBSERVE_INTERNAL="false"),
    pipeline_run("stall-early", ["request executed twice or out of order"],
                 FAULT="F_STALL_EARLY"),
    pipeline_run("one-buffer", ["response buffer written while the transmitter reads it"],
                 FAULT="F_ONE_BUFFER"),
    pipeline_run("no-handshake", ["request with a wrong epoch executed"],
                 FAULT="F_NO_HANDSHAKE"),
    pipeline_run("no-handshake-effects", ["host received the data of another request"],
                 FAULT="F_NO_HANDSHAKE", OBSERVE_INTERNAL="false"),
    pipeline_run("sync-reset", ["gate counts with a bank that is neither active nor pending"],
                 FAULT="F_SYNC_RESET"),
    pipeline_run("gate-edge", ["host can always finish"], FAULT="F_GATE_EDGE"),
    pipeline_run("swap-untagged", ["step used a frame counted with another bank's tables"],
                 FAULT="F_SWAP_UNTAGGED"),
    pipeline_run("epoch-early", ["held write done after the epoch changed"],
                 FAULT="F_EPOCH_EARLY"),
    pipeline_run("notice-early", ["request with a wrong epoch executed"],
                 FAULT="F_NOTICE_EARLY"),
    pipeline_run("too-few-sequence-numbers", ["host ran out of sequence numbers"], SEQS="6"),
    pipeline_run("too-few-sessions", ["host ran out of session numbers"], SESSIONS="1"),
]


class RunError(Exception):
    pass


def make_variant(text, settings):
    for name, value in settings.items():
        pattern = re.compile(r"^(\s*)" + re.escape(name) + r":[^;\n]*;", re.M)
        matches = pattern.findall(text)
        if len(matches) != 1:
            raise RunError("constant %s found %d times in the model" % (name, len(matches)))
        text = pattern.sub(lambda m: "%s%s: %s;" % (m.group(1), name, value), text)
    return text


def parse_output(text):
    """Return (states, rules, failed properties); raise if the output is undecided."""
    counts = re.findall(r"^\s*(\d+) states, (\d+) rules fired in \d+s\.\s*$", text, re.M)
    if len(counts) != 1:
        raise RunError("no state count in the verifier output")
    states, rules = int(counts[0][0]), int(counts[0][1])

    passed = re.search(r"^\s*No error found\.\s*$", text, re.M)
    failed = re.search(r"^\s*(\d+) error\(s\) found\.\s*$", text, re.M)
    if bool(passed) == bool(failed):
        raise RunError("verifier output has no single verdict")

    failures = []
    for name in re.findall(r'^\s*liveness property "([^"]+)" violated', text, re.M):
        failures.append(name)
    for name in re.findall(r'^\s*cover "([^"]+)" not hit\s*$', text, re.M):
        failures.append("cover not hit: " + name)
    match = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", text)
    if match:
        message = match.group(1).strip()
        inner = (re.match(r'invariant "([^"]+)" failed', message)
                 or re.match(r"Assertion failed: \S+: (.+)$", message))
        failures.append(inner.group(1).strip() if inner else message)

    if passed and failures:
        raise RunError("verifier reports no error but lists failures")
    if failed and not failures:
        raise RunError("error found but its property is not in the output")
    return states, rules, failures


def judge(expect, failures):
    """Return (ok, result text)."""
    if expect == "pass":
        if not failures:
            return True, "no error"
        return False, "unexpected failure: " + "; ".join(failures)
    if not failures:
        return False, "broken variant passed"
    missing = [name for name in expect if name not in failures]
    other = [name for name in failures if name not in expect]
    if missing or other:
        return False, "failures differ from the expected ones: " + "; ".join(failures)
    return True, "fails as expected: " + "; ".join(failures)


def run_one(run, build, time_limit, threads):
    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            raise RunError(tool + " is not installed")

    stem = os.path.join(build, run["name"].replace("/", "-"))
    with open(os.path.join(HERE, run["model"])) as handle:
        text = make_variant(handle.read(), run["set"])
    with open(stem + ".m", "w") as handle:
        handle.write(text)

    # Generate and compile the verifier
    command = ["rumur", "--quiet", "--deadlock-detection", "off",
               "--threads", str(threads), "--output", stem + ".c", stem + ".m"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RunError("rumur failed: " + result.stderr.strip()[:400])
    command = ["cc", "-std=c11", "-O2", "-mcx16", stem + ".c", "-o", stem, "-lpthread"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RunError("cc failed: " + result.stderr.strip()[:400])

    # Run it under the time limit
    start = time.monotonic()
    try:
        with open(stem + ".log", "w") as log:
            result = subprocess.run([stem], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise RunError("timed out after %d s" % time_limit)
    seconds = time.monotonic() - start
    with open(stem + ".log") as log:
        output = log.read()

    states, rules, failures = parse_output(output)
    if not failures and result.returncode != 0:
        raise RunError("verifier exit code %d without an error" % result.returncode)
    if failures and result.returncode == 0:
        raise RunError("verifier reported an error but exited with 0")
    return states, rules, seconds, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("MURPHI_BUILD", DEFAULT_BUILD))
    parser.add_argument("--only", action="append", default=[],
                        help="run names starting with this, may repeat")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    runs = [r for r in RUNS if not args.only or any(r["name"].startswith(o) for o in args.only)]
    if args.list:
        for run in runs:
            print(run["name"], "pass" if run["expect"] == "pass" else "fail")
        return 0
    if not runs:
        print("no run matches", args.only)
        return 1
    os.makedirs(args.build, exist_ok=True)

    rows = []
    for number, run in enumerate(runs, 1):
        print("[%d/%d] %s ..." % (number, len(runs), run["name"]), flush=True)
        try:
            states, rules, seconds, failures = run_one(run, args.build, args.time_limit,
                                                       args.threads)
            ok, text = judge(run["expect"], failures)
        except RunError as problem:
            states, rules, seconds, ok, text = None, None, None, False, str(problem)
        rows.append((run["name"], states, seconds, ok, text))
        print("    %s  states %s  time %s  %s" % (
            "ok  " if ok else "FAIL",
            "-" if states is None else states,
            "-" if seconds is None else "%.1f s" % seconds, text), flush=True)

    failures = [row for row in rows if not row[3]]
    print()
    print("%-44s %12s %9s  %s" % ("run", "states", "time", "result"))
    for name, states, seconds, ok, text in rows:
        print("%-44s %12s %9s  %s%s" % (
            name, "-" if states is None else states,
            "-" if seconds is None else "%.1f s" % seconds,
            "" if ok else "FAIL: ", text))
    print()
    print("%d runs, %d failed" % (len(rows), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
