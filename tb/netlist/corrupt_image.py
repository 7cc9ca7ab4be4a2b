#!/usr/bin/env python3
"""Image with one coefficient of partition A changed by one"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: corrupt_image.py IMAGE OUTPUT")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()

    # first non-zero word in the COEF range of partition A, 0x100000 to 0x103FFF
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#") and 0x100000 <= int(fields[0], 16) < 0x104000 \
                and int(fields[1], 16) != 0:
            lines[index] = f"{fields[0]} {(int(fields[1], 16) + 1) & 0x3FFFF:08x}"
            print(f"corrupt_image: {fields[0]} changed from {fields[1]} to {lines[index].split()[1]}")
            break
    else:
        sys.exit(f"corrupt_image: {sys.argv[1]} has no non-zero coefficient in partition A")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
