#!/usr/bin/env python3
"""Planted faults in copies of the model, each of which the unit tests must catch."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODEL = ROOT / "model"
TESTS = ROOT / "tests" / "model" / "model_tests.cpp"

# file, original text, planted text
MUTANTS = [
    ("arith.cpp",
     "return int32_t(rounded > 131071 ? 131071 : rounded);",
     "return int32_t(rounded > 131071 ? rounded - 262144 : rounded);"),
    ("arith.cpp",
     "return (value + (int64_t(1) << (shift - 1))) >> shift;",
     "return value >= 0 ? (value + (int64_t(1) << (shift - 1))) >> shift"
     " : -((-value + (int64_t(1) << (shift - 1))) >> shift);"),
    ("arith.cpp",
     "    if (splits == 0)\n        return decision_cycle + kPassLatency",
     "    if (splits <= 1)\n        return decision_cycle + kPassLatency"),
    ("arith.cpp",
     "return pass_end(decision_cycle, 1, splits) > kLastPassCycle;",
     "return pass_end(decision_cycle, 1, 0) > kLastPassCycle;"),
    ("arith.cpp",
     "const uint64_t inputs = ((uint64_t(1) << num_inputs) - 1) << kStates;",
     "const uint64_t inputs = ((uint64_t(1) << kInputs) - 1) << kStates;"),
    ("arith.cpp",
     "            cycle = std::max(cycle + 1, column_ready(column));",
     "            cycle = std::max(cycle, column_ready(column));"),
    ("arith.cpp",
     "return kInputReady + (column - kStates) / 2;",
     "return kInputReady + (column - kStates);"),
    ("arith.cpp",
     "return std::max(last_issue(issued) + kFirstDecisionLatency, kFirstDecisionFloor);",
     "return last_issue(issued) + kFirstDecisionLatency;"),
    ("arith.cpp",
     "kSplitGroupCycles * (splits - 1)",
     "kSplitGroupCycles * (splits > 1 ? 1 : 0)"),
    ("hil_model.cpp",
     "            if (issued >> c & 1)\n                sum +=",
     "            if (c < kColumns)\n                sum +="),
    ("hil_model.cpp",
     "            if (source_issued(j) && next[j] != streamed[j])",
     "            if (next[j] != streamed[j])"),
    ("hil_model.cpp",
     "            group = before;\n",
     ""),
    ("hil_model.cpp",
     "    clear_partition_counters_ = true;\n}",
     "    for (Partition &unit : partition_)\n        unit.nonconv_count = unit.sat_count = unit.pass_count = 0;\n}"),
    ("hil_model.cpp",
     "            unit.sat_count = 0;\n",
     ""),
    ("hil_model.cpp",
     "        tables.column_mask = (tables.column_mask & 0xFFFFFFFF) | uint64_t(data & 0xFFF) << 32;",
     "        tables.column_mask = (tables.column_mask & 0xFFFFFFFF) | uint64_t(data) << 32;"),
    ("arith.cpp",
     "const int64_t q = (magnitude_a * 256 + den / 2) / den;",
     "const int64_t q = (magnitude_a * 256) / den;"),
    ("arith.cpp",
     "const bool opposite = (test < 0) != (group.test_a < 0);",
     "const bool opposite = true;"),
    ("hil_model.cpp",
     "if (end > kLastPassCycle) {",
     "if (end >= kLastPassCycle) {"),
    ("hil_model.cpp",
     "if (pending_ && frame.bank_tag == pending_bank_) {",
     "if (frame.bank_tag != active_) {"),
    ("hil_model.cpp",
     "                if (first) {",
     "                if (true) {"),
    ("hil_model.cpp",
     "            in.input[i] = other.output[index];",
     "            in.input[i] = partition_[side].output[index];"),
    ("hil_model.cpp",
     "speed_ = int32_t(sat(speed_ + rnd(drive, int(tables.shift)), 32));",
     "speed_ = int32_t(sat(speed_ + rnd(drive, int(tables.shift) + 1), 32));"),
    ("hil_model.cpp",
     "        if (clamped)\n            ++dac_sat_count_;",
     ""),
    ("hil_model.cpp",
     "    if (pending_ || bank == active_)\n        return kError;\n\n    PartitionTables",
     "    if (bank == active_)\n        return kError;\n\n    PartitionTables"),
    ("hil_model.cpp",
     "            if (dpos != dneg)\n                diode[g] += ticks;",
     "            diode[g] += ticks;"),
]


def main():
    work = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "model" / "mutants")
    work.mkdir(parents=True, exist_ok=True)
    caught = 0
    missed = 0

    for number, (name, original, planted) in enumerate(MUTANTS):
        folder = work / f"mutant{number}"
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(MODEL, folder)
        source = folder / name
        text = source.read_text()
        if text.count(original) != 1:
            print(f"FAIL mutant {number}: the original line is gone from {name}")
            missed += 1
            continue
        source.write_text(text.replace(original, planted))

        binary = folder / "model_tests"
        build = subprocess.run(
            ["g++", "-O2", "-std=c++17", f"-I{folder}", str(folder / "arith.cpp"),
             str(folder / "hil_model.cpp"), str(TESTS), "-o", str(binary)],
            capture_output=True, text=True)
        if build.returncode != 0:
            print(f"FAIL mutant {number}: does not build\n{build.stderr[-400:]}")
            missed += 1
            continue

        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=120)
        failing = [line[5:] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        if run.returncode != 0 and failing:
            print(f"ok   mutant {number} in {name} caught by: {', '.join(failing)}")
            caught += 1
        else:
            print(f"FAIL mutant {number} in {name} survived")
            missed += 1

    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
