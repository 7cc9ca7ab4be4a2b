#!/usr/bin/env python3
# Content stamp of a flow stage

import argparse
import hashlib
import os
import shlex
import subprocess
import sys

SKIP_DIRS = {".git", "build", "__pycache__", ".pytest_cache", "obj_dir"}


def at_checkout_top():
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True)
    return top.returncode == 0 and os.path.realpath(top.stdout.strip()) == os.path.realpath(".")


def tracked_files(folder):
    # list through git so that build products inside a folder are left out, and walk a copy
    if at_checkout_top():
        result = subprocess.run(["git", "ls-files", "-co", "--exclude-standard", "--", folder],
                                capture_output=True, text=True, check=True)
        return [line for line in result.stdout.splitlines() if os.path.isfile(line)]
    found = []
    for root, dirs, files in os.walk(folder):
        dirs[:] = sorted(d for d in dirs if d not in SKIP_DIRS and not d.startswith("."))
        found.extend(os.path.join(root, name) for name in files if not name.endswith(".pyc"))
    return found


def filelist_entries(path, base="", seen=None):
    # paths, include folders and nested lists of a Verilator-style file list
    seen = set() if seen is None else seen
    files, folders = [path], []
    if path in seen or not os.path.isfile(path):
        return files, folders
    seen.add(path)
    tokens = []
    for raw in open(path):
        tokens.extend(shlex.split(raw.split("//", 1)[0].split("#", 1)[0]))
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("-f", "-F") and index + 1 < len(tokens):
            nested = os.path.join(base, tokens[index + 1])
            nested_base = os.path.dirname(nested) if token == "-F" else ""
            more_files, more_folders = filelist_entries(nested, nested_base, seen)
            files.extend(more_files)
            folders.extend(more_folders)
            index += 2
            continue
        if token.startswith("+incdir+"):
            folders.extend(os.path.join(base, part) for part in token[len("+incdir+"):].split("+") if part)
        elif not token.startswith(("-", "+")):
            files.append(os.path.join(base, token))
        index += 1
    return files, folders


def tool_version(tool):
    flag = {"yosys": "-V"}.get(tool, "--version")
    try:
        result = subprocess.run([tool, flag], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"{tool}: unavailable ({error})"
    return f"{tool}: {(result.stdout + result.stderr).strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--dirs", nargs="*", default=[])
    parser.add_argument("--filelist", action="append", default=[])
    parser.add_argument("--tools", nargs="*", default=[])
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_args()

    # gather every input path
    paths = list(args.files)
    for folder in args.dirs:
        if os.path.isdir(folder):
            paths.extend(tracked_files(folder))
        else:
            paths.append(folder)
    for listing in args.filelist:
        if not os.path.isfile(listing):
            paths.append(listing)
            continue
        files, folders = filelist_entries(listing)
        paths.extend(files)
        for folder in folders:
            paths.extend(tracked_files(folder))

    # hash names and contents, a missing file hashes as missing
    digest = hashlib.sha256()
    for path in sorted(set(os.path.normpath(p) for p in paths)):
        digest.update(path.encode() + b"\0")
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                digest.update(hashlib.sha256(handle.read()).digest())
        else:
            digest.update(b"missing")
    for tool in args.tools:
        digest.update(tool_version(tool).encode())
    for text in args.text:
        digest.update(b"\0text\0" + text.encode())
    value = digest.hexdigest() + "\n"

    # rewrite only on change, so the stamp's date moves with its content
    old = open(args.stamp).read() if os.path.isfile(args.stamp) else None
    if old != value:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
