#!/usr/bin/env python3
"""RTL file list of hil_core"""

import os
import sys

# The FPGA shell sits above hil_core and needs the vendor primitives, which
# only the Verilator testbench models.
SHELL_FILES = {"rtl/top/hil_top.sv", "rtl/top/hil_clocks.sv"}


def expand(root, list_path, seen):
    full = os.path.join(root, list_path)
    if not os.path.isfile(full):
        sys.exit(f"rtl_list: {list_path} is missing")
    files = []
    with open(full) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("//")[0].strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("-f"):
                nested = line[2:].strip()
                if nested in seen:
                    sys.exit(f"rtl_list: {list_path} line {number} includes {nested} twice")
                seen.add(nested)
                files += expand(root, nested, seen)
                continue
            if line.startswith("-") or line.startswith("+"):
                sys.exit(f"rtl_list: {list_path} line {number}: option '{line}' is not understood")
            if not os.path.isfile(os.path.join(root, line)):
                sys.exit(f"rtl_list: {list_path} line {number}: {line} is missing")
            files.append(line)
    return files


def main():
    arguments = sys.argv[1:]
    with_shell = "--with-shell" in arguments
    arguments = [argument for argument in arguments if argument != "--with-shell"]
    if len(arguments) != 2:
        sys.exit("usage: rtl_list.py [--with-shell] ROOT FILE_LIST")
    root, top_list = arguments
    files = expand(root, top_list, {top_list})
    if not with_shell:
        files = [name for name in files if name not in SHELL_FILES]
    wanted = ["hil_core.sv"] + (["hil_top.sv", "hil_clocks.sv"] if with_shell else [])
    for name in wanted:
        if not any(os.path.basename(entry) == name for entry in files):
            sys.exit(f"rtl_list: {name} is not in the file list")
    print(" ".join(files))


if __name__ == "__main__":
    main()
