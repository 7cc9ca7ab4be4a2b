#!/usr/bin/env python3
"""Word-for-word comparison of two pin testbench traces

Exit status 0 when they are equal, 1 when they differ and 2 when a trace
cannot be read.
"""

import argparse
import sys


def read_trace(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"compare_traces: cannot read {path}: {error}")
        sys.exit(2)
    for number, line in enumerate(lines, 1):
        if not line.startswith(("dac ", "answer ")):
            print(f"compare_traces: {path} line {number} is neither a DAC frame nor an answer: {line[:60]}")
            sys.exit(2)
    return lines


def unknown(line):
    words = {"dac", "answer", "op", "status", "session", "sequence", "epoch", "data"}
    return any(set(token) & set("xXzZ") for token in line.split() if token not in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    parser.add_argument("--steps", type=int, required=True, help="DAC frames that both traces must hold")
    arguments = parser.parse_args()

    reference = read_trace(arguments.reference)
    netlist = read_trace(arguments.netlist)
    frames = sum(line.startswith("dac ") for line in reference)
    answers = len(reference) - frames
    print(f"compare_traces: reference has {frames} DAC frames and {answers} answers, netlist has {len(netlist)} lines")

    failed = False
    if frames < arguments.steps:
        print(f"compare_traces: FAIL, the reference holds {frames} DAC frames, fewer than {arguments.steps}")
        failed = True
    if any(unknown(line) for line in reference + netlist):
        print("compare_traces: FAIL, a trace holds an unknown digit")
        failed = True

    # report the first differences by line
    differences = 0
    for number in range(max(len(reference), len(netlist))):
        expected = reference[number] if number < len(reference) else "(nothing)"
        got = netlist[number] if number < len(netlist) else "(nothing)"
        if expected != got:
            differences += 1
            if differences <= 5:
                print(f"compare_traces: line {number + 1}\n    reference {expected}\n    netlist   {got}")
    if differences:
        print(f"compare_traces: FAIL, {differences} of {max(len(reference), len(netlist))} lines differ")
        failed = True

    if failed:
        sys.exit(1)
    print(f"compare_traces: pass, {frames} DAC frames and {answers} answers equal word for word")


if __name__ == "__main__":
    main()
