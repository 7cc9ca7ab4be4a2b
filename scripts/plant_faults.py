#!/usr/bin/env python3
# Planted faults: draw, apply and run

import argparse
import csv
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stamp  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "planted", "faults.csv")
FIELDS = ["id", "draw", "file", "line", "operator", "original", "planted", "checks", "status", "note"]
OPERATORS = ["invert_condition", "swap_operands", "change_constant", "swap_logic_operator",
             "drop_locate", "change_io_type", "change_flow_option", "add_waiver_option"]
CONSTRAINTS = ["constraints/hil_top.lpf"]
SETTINGS = ["flow/settings.mk"]
FILELIST = "rtl/files.f"
SKIP_DIRS = {".git", "build", "__pycache__", ".pytest_cache", "obj_dir"}

CHOICES = {
    "DEVICE": ["85k", "45k", "um-85k"],
    "PLACER": ["static", "heap", "sa"],
    "SYNTH_OPTIONS": ["-widelut", "-nowidelut"],
}
WAIVERS = ["--timing-allow-fail", "--lpf-allow-unconstrained"]


# candidate faults of one line

def split_comment(line, marker):
    index = line.find(marker)
    return (line, "") if index < 0 else (line[:index], line[index:])


def outside_brackets(text, start):
    return text[:start].count("[") == text[:start].count("]")


def bump(match):
    literal = match.group(0)
    sized = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", literal)
    if sized:
        width, base, digits = int(sized.group(1)), sized.group(2), sized.group(3).replace("_", "")
        value = (int(digits, {"b": 2, "d": 10, "h": 16}[base]) + 1) % (1 << width)
        text = {"b": format(value, "b"), "d": str(value), "h": format(value, "x")}[base]
        return f"{width}'{base}{text}"
    if literal.lower().startswith("0x"):
        return hex(int(literal, 16) + 1)
    if "." in literal:
        whole, fraction = literal.split(".")
        return f"{int(whole) + 1}.{fraction}"
    return str(int(literal) + 1)


def rtl_faults(line):
    code, comment = split_comment(line, "//")
    faults = []
    if re.match(r"\s*(module|endmodule|import|`|parameter|localparam|input|output|inout)\b", code) or not code.strip():
        return faults

    # invert a condition
    match = re.search(r"\bif\s*\(", code)
    if match:
        depth, end = 0, None
        for index in range(match.end() - 1, len(code)):
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            if depth == 0:
                end = index
                break
        if end:
            inner = code[match.end():end]
            faults.append(("invert_condition", code[:match.end()] + f"!({inner})" + code[end:] + comment))
    for old, new in (("==", "!="), ("!=", "==")):
        if old in code:
            faults.append(("invert_condition", code.replace(old, new, 1) + comment))
            break

    # swap operands of a subtraction
    for match in re.finditer(r"(\b[A-Za-z_]\w*(?:\[[^\]]*\])?)\s*-\s*([A-Za-z_]\w*(?:\[[^\]]*\])?)", code):
        if outside_brackets(code, match.start()):
            swapped = f"{match.group(2)} - {match.group(1)}"
            faults.append(("swap_operands", code[:match.start()] + swapped + code[match.end():] + comment))
            break

    # change a constant by one
    for match in re.finditer(r"\d+'[bdh][0-9a-fA-F_]+|(?<!['\w])\d+(?![\w'])", code):
        if outside_brackets(code, match.start()):
            faults.append(("change_constant", code[:match.start()] + bump(match) + code[match.end():] + comment))
            break

    # swap a logic operator
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in code:
            faults.append(("swap_logic_operator", code.replace(old, new, 1) + comment))
            break
    return faults


def lpf_faults(line):
    code, comment = split_comment(line, "#")
    faults = []
    if re.match(r"\s*LOCATE\s+COMP\b", code):
        faults.append(("drop_locate", ""))
    match = re.search(r"IO_TYPE=LVCMOS(33|25)", code)
    if match:
        other = "25" if match.group(1) == "33" else "33"
        faults.append(("change_io_type", code[:match.start()] + f"IO_TYPE=LVCMOS{other}" + code[match.end():] + comment))
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", code)
    if match:
        faults.append(("change_constant", code[:match.start(2)] + bump(re.match(r".*", match.group(2)))
                       + code[match.end(2):] + comment))
    return faults


def settings_faults(line):
    code, comment = split_comment(line, "#")
    match = re.match(r"\s*([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$", code)
    if not match:
        return []
    name, value = match.group(1), match.group(2)
    head = code[:match.start(2)]
    faults = []
    number = re.search(r"0x[0-9a-fA-F]+|\d+", value)
    if number and name not in CHOICES:
        faults.append(("change_constant", head + value[:number.start()] + bump(number) + value[number.end():]))
    if name in CHOICES and value in CHOICES[name]:
        other = CHOICES[name][(CHOICES[name].index(value) + 1) % len(CHOICES[name])]
        faults.append(("change_flow_option", head + other))
    if name == "PNR_OPTIONS":
        faults.append(("add_waiver_option", head + value + " " + WAIVERS[0]))
    return faults


def checks_for(path, operator):
    if path.endswith(".lpf"):
        return "flowcheck" if operator == "change_constant" else "pins"
    if path.endswith(".mk"):
        return "flowcheck flash"
    return "lint tb"


def faults_of(path, line):
    if path.endswith(".lpf"):
        return lpf_faults(line)
    if path.endswith(".mk"):
        return settings_faults(line)
    return rtl_faults(line)


# table

def read_table(path):
    if not os.path.isfile(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\r\n")
        writer.writeheader()
        writer.writerows(rows)


class Unplaced(LookupError):
    def __init__(self, row, hits, found):
        self.hits = hits
        where = f"{row['file']}:{row['line']}"
        if not found:
            text = f"{row['id']}: {row['file']} is missing, so {where} is gone"
        elif hits:
            text = f"{row['id']}: {where} no longer holds its text, which occurs on lines {', '.join(map(str, hits))}"
        else:
            text = f"{row['id']}: {where} no longer holds its text, which occurs nowhere in the file"
        super().__init__(text)


def locate(root, row):
    # Take the recorded line if it still holds the text, else the only line that does.
    # Text on several other lines is refused, because the nearest of them can be
    # another statement.
    path = os.path.join(root, row["file"])
    found = os.path.isfile(path)
    lines = open(path).read().split("\n") if found else []
    number = int(row["line"])
    if 0 < number <= len(lines) and lines[number - 1] == row["original"]:
        return lines, number
    hits = [index + 1 for index, text in enumerate(lines) if text == row["original"]]
    if len(hits) == 1:
        return lines, hits[0]
    raise Unplaced(row, hits, found)


def place(root, rows):
    # report every row that moved or cannot be placed
    unplaced, moved = [], []
    for row in rows:
        try:
            _, number = locate(root, row)
        except Unplaced as error:
            print(f"plant_faults: FAIL, {error}")
            unplaced.append(row["id"])
            continue
        if number != int(row["line"]):
            moved.append(row["id"])
            print(f"plant_faults: warning, {row['id']} moved from {row['file']}:{row['line']} to line {number}, "
                  "correct its line in the table")
    return unplaced, moved


def apply(root, row):
    lines, number = locate(root, row)
    if row["operator"] == "drop_locate":
        del lines[number - 1]
    else:
        lines[number - 1] = row["planted"]
    with open(os.path.join(root, row["file"]), "w") as handle:
        handle.write("\n".join(lines))
    return number


# tree copies

def tree_files(root):
    # list through git only at the top of a checkout, a copy inside build/ is walked
    top = subprocess.run(["git", "-C", root, "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    if top.returncode == 0 and os.path.realpath(top.stdout.strip()) == os.path.realpath(root):
        result = subprocess.run(["git", "-C", root, "ls-files", "-co", "--exclude-standard", "-z"],
                                capture_output=True, text=True, check=True)
        return [name for name in result.stdout.split("\0") if name and os.path.isfile(os.path.join(root, name))]
    found = []
    for folder, dirs, files in os.walk(root):
        dirs[:] = [d for d in dirs if d not in SKIP_DIRS]
        found.extend(os.path.relpath(os.path.join(folder, name), root) for name in files)
    return found


def copy_tree(root, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for name in tree_files(root):
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)


def rtl_files(root):
    # every source of the design list and its nested lists, stand-ins for unbuilt units left out
    if not os.path.isfile(os.path.join(root, FILELIST)):
        return []
    here = os.getcwd()
    os.chdir(root)
    try:
        entries, _ = stamp.filelist_entries(FILELIST)
    finally:
        os.chdir(here)
    return [os.path.normpath(path) for path in entries
            if path.endswith((".sv", ".v")) and not path.endswith("_stub.sv") and os.path.isfile(os.path.join(root, path))]


def rtl_builds(root, row, scratch):
    # a planted RTL fault must still elaborate, or it tests nothing
    copy_tree(root, scratch)
    try:
        apply(scratch, row)
    except LookupError:
        return False
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    lint_files = sorted(glob.glob("rtl/*/lint.vlt", root_dir=scratch)) + sorted(
        glob.glob("rtl/top/lint_primitives.v", root_dir=scratch))
    result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "--top-module", "hil_top", *lint_files,
                             f"+incdir+{datdir}/ecp5", "-f", FILELIST], cwd=scratch, capture_output=True, text=True)
    shutil.rmtree(scratch, ignore_errors=True)
    return result.returncode == 0


# commands

def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["original"]) for row in rows}
    files = []
    if "constraints" in args.scope:
        files += CONSTRAINTS
    if "flow" in args.scope:
        files += SETTINGS
    if "rtl" in args.scope:
        found = rtl_files(ROOT)
        if not found:
            print(f"plant_faults: no RTL in {FILELIST}, so no RTL rows can be drawn")
            return 1
        if args.under:
            found = [path for path in found if path.startswith(tuple(args.under))]
            if not found:
                print(f"plant_faults: no design source under {' '.join(args.under)}")
                return 1
        files += found
    candidates = []
    for path in files:
        for number, line in enumerate(open(os.path.join(ROOT, path)).read().split("\n"), 1):
            faults = faults_of(path, line)
            if faults and (path, line) not in taken:
                candidates.append((path, number, line, faults))
    generator = random.Random(args.seed)
    generator.shuffle(candidates)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = 0
    for path, number, line, faults in candidates:
        if added == args.count:
            break
        operator, planted = generator.choice(faults)
        row = {"id": f"F{next_id:03d}", "draw": str(args.seed), "file": path, "line": str(number),
               "operator": operator, "original": line, "planted": planted,
               "checks": checks_for(path, operator), "status": "active", "note": ""}
        if path not in CONSTRAINTS + SETTINGS and not rtl_builds(ROOT, row, os.path.join(args.build, "draw")):
            print(f"plant_faults: {path}:{number} {operator} does not build, drawn again")
            continue
        rows.append(row)
        next_id += 1
        added += 1
        print(f"plant_faults: {row['id']} {path}:{number} {operator}: {planted or '(line removed)'}")
    write_table(args.table, rows)
    print(f"plant_faults: {added} rows added to {args.table}, seed {args.seed}")
    return 0 if added == args.count else 1


def prune(args):
    rows = read_table(args.table)
    kept = []
    ambiguous = 0
    for row in rows:
        try:
            locate(ROOT, row)
        except Unplaced as error:
            if not error.hits:
                print(f"plant_faults: {row['id']} leaves the table, its line is gone from {row['file']}")
                continue
            print(f"plant_faults: FAIL, {error}, correct its line in the table")
            ambiguous += 1
        kept.append(row)
    write_table(args.table, kept)
    return 1 if ambiguous else 0


# The testbench check of a planted fault runs the planted list, a shorter cut of the
# short list, on a testbench built from its own copy.
TARGET_OF_CHECK = {"tb": "test-tb-planted"}
PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print(f"plant_faults: {text}", flush=True)


def check_environment(build):
    # Drop the calling make's flags and folders, whose BUILD would send every copy's
    # results to one place.
    env = {name: value for name, value in os.environ.items()
           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD", "RTL_FILES")}

    # Verilator's makefile puts OBJCACHE in front of every compile, and the base folder
    # makes the paths of every copy relative, so the copies share their unchanged objects.
    # Ungrouped output keeps a planted line to one recompiled file.
    if shutil.which("ccache") is None:
        say("ccache not found, so every RTL copy compiles its testbench in full")
        return env
    env.update(OBJCACHE="ccache", CCACHE_DIR=os.path.join(build, "ccache"), CCACHE_BASEDIR=build,
               OUTPUT_GROUPS="0")
    return env


def run_make(directory, targets, log_path, python, env):
    command = ["make", "--no-print-directory", "-C", directory, *targets, f"PYTHON={python}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    return result.returncode


def list_outcome(log_path):
    # the closing count of the planted list and the tests that failed in it
    text = open(log_path, errors="replace").read()
    counts = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    failed = re.findall(r"^\[\d+/\d+\] FAIL (\S+)", text, re.M)
    return (int(counts[-1][1]) if counts else None), sorted(set(failed))


def copy_testbench_inputs(base, tree):
    # The circuits and the model library come from the compiler and the model, which no
    # row changes. Their dates are kept, so make finds them up to date in the copy.
    for folder in ("cases", "model"):
        source = os.path.join(base, "build", "tb", folder)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, "build", "tb", folder), dirs_exist_ok=True)


def testbench_last(checks):
    return sorted(checks, key=lambda check: check == "tb")


def run(args):
    rows = read_table(args.table)
    if not rows:
        print(f"plant_faults: FAIL, no faults in {args.table}")
        return 1
    active = [row for row in rows if row["status"] == "active"]
    bad_status = [row["id"] for row in rows if row["status"] not in ("active", "equivalent")]
    if bad_status:
        print(f"plant_faults: FAIL, unknown status in {', '.join(bad_status)}")
        return 1
    if len(active) < 3 or not any(row["file"] in CONSTRAINTS + SETTINGS for row in active):
        print("plant_faults: FAIL, at least three active faults are needed, one in constraints or flow settings")
        return 1
    for row in rows:
        if row["operator"] not in OPERATORS:
            print(f"plant_faults: FAIL, {row['id']} has operator {row['operator']}, not in the fixed list")
            return 1
    build = os.path.realpath(args.build)
    os.makedirs(build, exist_ok=True)
    env = check_environment(build)
    stage_start = time.time()

    # Copy every tree from one snapshot, because the working tree can change while
    # the checks run and a change between copies would pass for a catch.
    checks = sorted({check for row in active for check in row["checks"].split()})
    snapshot = os.path.join(build, "snapshot")
    copy_tree(ROOT, snapshot)

    # Place every row, equivalent ones too, before any check runs, so that a table
    # that no longer fits the tree fails at once.
    unplaced, moved = place(snapshot, rows)
    if unplaced:
        print(f"plant_faults: FAIL, {len(unplaced)} of {len(rows)} rows cannot be placed, correct their lines "
              "or run scripts/plant_faults.py prune")
        return 1

    base = os.path.join(build, "base")
    copy_tree(snapshot, base)

    # build the testbench and compile the circuits once, on the unplanted copy
    testbench = {"built": False}
    testbench_ready = threading.Event()

    def prepare():
        start = time.time()
        say("building the testbench and the circuits on the unplanted copy")
        status = run_make(os.path.join(base, "tb"), ["-j", "2", "build", "cases"],
                          os.path.join(build, "base-prepare.log"), args.python, env)
        testbench["built"] = status == 0
        say(f"unplanted testbench {'built' if status == 0 else 'FAILED to build'} in {time.time() - start:.0f} s")
        testbench_ready.set()

    # A check counts for a row only where it passes on the unplanted copy. The quick
    # checks are decided before the rows start, the testbench beside them.
    print(f"plant_faults: baseline runs {', '.join(checks)} on an unplanted copy")
    if "tb" in checks:
        threading.Thread(target=prepare, daemon=True).start()
    usable = set()
    for check in [check for check in checks if check != "tb"]:
        start = time.time()
        status = run_make(base, [TARGET_OF_CHECK.get(check, f"test-{check}")],
                          os.path.join(build, f"base-{check}.log"), args.python, env)
        say(f"baseline {check}: {'pass' if status == 0 else 'FAIL'} in {time.time() - start:.0f} s")
        if status == 0:
            usable.add(check)

    def baseline_testbench():
        testbench_ready.wait()
        if not testbench["built"]:
            say("baseline tb: FAIL, the unplanted testbench does not build")
            return False
        start = time.time()
        status = run_make(base, [TARGET_OF_CHECK["tb"]], os.path.join(build, "base-tb.log"), args.python, env)
        say(f"baseline tb: {'pass' if status == 0 else 'FAIL'} in {time.time() - start:.0f} s")
        return status == 0

    def one(row):
        runnable = [check for check in row["checks"].split() if check in usable or check == "tb"]
        if not runnable:
            return {"where": f"not run, the baseline of {row['checks']} fails"}
        start = time.time()
        folder = os.path.join(build, row["id"])
        tree = os.path.join(folder, "tree")
        os.makedirs(folder, exist_ok=True)
        copy_tree(snapshot, tree)
        number = apply(tree, row)
        result = {"where": f"{row['file']}:{number}", "ran": [], "failed": [], "broken": [], "tests": []}
        for check in testbench_last(runnable):
            log_path = os.path.join(folder, f"{check}.log")
            if check == "tb":
                testbench_ready.wait()
                if not testbench["built"]:
                    continue
                copy_testbench_inputs(base, tree)
            result["ran"].append(check)
            status = run_make(tree, [TARGET_OF_CHECK.get(check, f"test-{check}")], log_path, args.python, env)
            if status == 0:
                continue
            if check != "tb":
                result["failed"].append(check)
                continue

            # A testbench failure counts only from the closing count of its list, so a
            # build that breaks on something other than the planted line is no catch.
            failures, tests = list_outcome(log_path)
            if failures:
                result["failed"].append(check)
                result["tests"] = tests
            else:
                result["broken"].append(check)
        if not args.keep:
            shutil.rmtree(tree, ignore_errors=True)
        say(f"{row['id']} ran {' '.join(result['ran']) or 'nothing'} in {time.time() - start:.0f} s")
        return result

    # take the quick rows first, so that they finish while the testbench is built
    order = sorted(active, key=lambda row: "tb" in row["checks"].split())
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base_future = pool.submit(baseline_testbench) if "tb" in checks else None
        futures = {row["id"]: pool.submit(one, row) for row in order}
        if base_future and base_future.result():
            usable.add("tb")
        results = {name: future.result() for name, future in futures.items()}

    caught_count = missed = 0
    for row in active:
        result = results[row["id"]]
        if "ran" not in result:
            say(f"{row['id']} FAIL, {result['where']}")
            missed += 1
            continue
        counted = [check for check in result["ran"] if check in usable]
        if not counted:
            say(f"{row['id']} FAIL, not counted, the baseline of {row['checks']} fails")
            missed += 1
            continue
        broken = [check for check in result["broken"] if check in counted]
        if broken:
            say(f"{row['id']} FAIL, {', '.join(broken)} stopped before its tests ran "
                f"(logs in {os.path.join(build, row['id'])})")
            missed += 1
            continue
        caught = [check for check in result["failed"] if check in counted]
        if caught:
            tests = f" ({', '.join(result['tests'])})" if result["tests"] else ""
            say(f"{row['id']} {result['where']} {row['operator']}: caught by {', '.join(caught)}{tests}")
            caught_count += 1
        else:
            uncounted = [check for check in row["checks"].split() if check not in counted]
            note = f", {' '.join(uncounted)} not counted" if uncounted else ""
            say(f"{row['id']} {result['where']} {row['operator']}: MISSED by {', '.join(counted)}{note} "
                f"(logs in {os.path.join(build, row['id'])})")
            missed += 1
    for row in rows:
        if row["status"] == "equivalent":
            say(f"{row['id']} {row['file']}:{row['line']} equivalent, not run: {row['note']}")
    if moved:
        say(f"warning, {', '.join(moved)} found away from the recorded line, correct the table")
    say(f"{caught_count} caught, {missed} missed, {len(rows) - len(active)} equivalent "
        f"in {time.time() - stage_start:.0f} s")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flow", "planted"))
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--scope", nargs="+", choices=["constraints", "flow", "rtl"], required=True)
    drawing.add_argument("--under", nargs="+", help="draw RTL lines only from sources under these paths")
    commands.add_parser("prune")
    running = commands.add_parser("run")
    running.add_argument("--jobs", type=int, default=1)
    running.add_argument("--python", default=sys.executable)
    running.add_argument("--keep", action="store_true")
    args = parser.parse_args()
    return {"draw": draw, "prune": prune, "run": run}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
