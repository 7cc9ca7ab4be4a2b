#!/usr/bin/env python3
"""Source list of hil_top"""

import os
import sys


def expand(root, list_path, seen):
    full = os.path.join(root, list_path)
    if not os.path.isfile(full):
        sys.exit(f"rtl_files: {list_path} is missing under {root}")
    files = []
    with open(full) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("//")[0].split("#")[0].strip()
            if not line:
                continue
            if line.startswith("-f"):
                nested = line[2:].strip()
                if nested in seen:
                    sys.exit(f"rtl_files: {list_path} line {number} includes {nested} twice")
                seen.add(nested)
                files += expand(root, nested, seen)
                continue
            if line[0] in "-+":
                sys.exit(f"rtl_files: {list_path} line {number}: option '{line}' is not understood")
            path = os.path.join(root, line)
            if not os.path.isfile(path):
                sys.exit(f"rtl_files: {list_path} line {number}: {line} is missing")
            files.append(path)
    return files


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py ROOT FILE_LIST")
    files = expand(sys.argv[1], sys.argv[2], {sys.argv[2]})
    if not any(os.path.basename(name) == "hil_top.sv" for name in files):
        sys.exit("rtl_files: hil_top.sv is not in the file list")
    print(" ".join(files))


if __name__ == "__main__":
    main()
