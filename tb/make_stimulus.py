#!/usr/bin/env python3
"""Gate stimulus files from a list of PWM lines"""

import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_stimulus.py STIMULI_LIST OUTPUT_DIR")
    pulses = defaultdict(list)
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].split()
            if not line:
                continue
            if len(line) != 6:
                sys.exit(f"{sys.argv[1]} line {number}: expected name length gate period high delay")
            name = line[0]
            length, gate, period, high, delay = (int(word) for word in line[1:])
            if not (0 <= gate < 32 and 0 < high < period and length > 0 and delay >= 0):
                sys.exit(f"{sys.argv[1]} line {number}: values out of range")
            pulses[name].append((length, gate, period, high, delay))

    for name, entries in pulses.items():
        changes = defaultdict(int)
        length = max(entry[0] for entry in entries)
        for _, gate, period, high, delay in entries:
            start = delay
            while start < length:
                changes[start] ^= 1 << gate
                if start + high < length:
                    changes[start + high] ^= 1 << gate
                start += period
        level = 0
        with open(f"{sys.argv[2]}/{name}.stim", "w") as output:
            output.write("# aventurine stimulus 1\n")
            output.write(f"# {name}, PWM lines of the testbench\n")
            output.write("0 00000000\n" if 0 not in changes else "")
            for tick in sorted(changes):
                level ^= changes[tick]
                output.write(f"{tick} {level:08x}\n")


if __name__ == "__main__":
    main()
