#!/usr/bin/env python3
# Stage runner for make test and make release

import argparse
import os
import subprocess
import sys
import threading
import time

PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(text, flush=True)


def child_environment():
    # keep variable overrides, drop the parent's job server, which a child cannot reach
    env = dict(os.environ)
    flags = env.get("MAKEFLAGS", "")
    kept = [word for word in flags.split() if not word.startswith(("--jobserver", "-j"))]
    env["MAKEFLAGS"] = " ".join(kept)
    env.pop("MFLAGS", None)
    env.pop("MAKELEVEL", None)
    return env


def run_stage(name, prefix, make, log_folder):
    command = make + [f"{prefix}{name}"]
    say(f"[{name}] started: {' '.join(command)}")
    start = time.time()
    log_path = os.path.join(log_folder, f"{name}.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=child_environment(), errors="replace")
        for line in process.stdout:
            log.write(line)
            say(f"[{name}] {line.rstrip()}")
        status = process.wait()
    seconds = time.time() - start
    say(f"[{name}] {'PASS' if status == 0 else 'FAIL'} in {seconds:.0f} s")
    return status == 0, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--prefix", default="test-")
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--after", action="append", default=[], help="STAGE:PREREQUISITE")
    parser.add_argument("stages", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    make = args.make.split() + ["--no-print-directory"]
    after = {}
    for pair in args.after:
        stage, prerequisite = pair.split(":")
        after.setdefault(stage, []).append(prerequisite)
    results = {}
    done = threading.Condition()
    slots = threading.Semaphore(args.jobs)

    def worker(name):
        # wait for prerequisites, then take a slot
        with done:
            done.wait_for(lambda: all(p in results for p in after.get(name, [])))
        failed = [p for p in after.get(name, []) if not results[p][0]]
        if failed:
            say(f"[{name}] FAIL, not run because {', '.join(failed)} failed")
            outcome = (False, 0.0, f"not run, {', '.join(failed)} failed")
        else:
            with slots:
                passed, seconds = run_stage(name, args.prefix, make, args.logs)
            outcome = (passed, seconds, "")
        with done:
            results[name] = outcome
            done.notify_all()

    start = time.time()
    threads = [threading.Thread(target=worker, args=(name,)) for name in args.stages]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # summary table
    say("")
    say(f"{'stage':<14} {'result':<6} {'seconds':>8}  note")
    for name in args.stages:
        passed, seconds, note = results[name]
        say(f"{name:<14} {'pass' if passed else 'FAIL':<6} {seconds:>8.0f}  {note}")
    passed = sum(1 for value in results.values() if value[0])
    failed = len(results) - passed
    say(f"wall time {time.time() - start:.0f} s, logs in {args.logs}")
    say(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
