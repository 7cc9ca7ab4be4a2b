#!/usr/bin/env python3
# Flow settings check

import argparse
import json
import os
import re
import sys

# the customer's part, LFE5U-85F-8BG381
DEVICE = "85k"
PART = "LFE5U-85F"
PACKAGE = "CABGA381"
SPEED = "8"
EBR_BLOCKS = 208

FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk", "--ignore-loops",
             "--force", "-f", "--no-tmdriv")
PLACERS = ("sa", "heap", "static")
SECTOR = 0x10000

ASSIGN_RE = re.compile(r"^([A-Z][A-Z0-9_]*)\s*(?::=|\?=|=)\s*(.*?)\s*$")
FREQUENCY_RE = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;')


def read_settings(path, errors):
    values = {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = ASSIGN_RE.match(line)
        if not match:
            errors.append(f"{path}:{number}: not understood: {line}")
            continue
        value = re.sub(r"\$\((\w+)\)", lambda ref: values.get(ref.group(1), ""), match.group(2))
        values[match.group(1)] = value
    return values


def read_clocks(path, errors):
    rows = []
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    header = lines[0].split("\t") if lines else []
    if header != ["clock", "mhz", "lpf_port", "report", "names"]:
        errors.append(f"{path}: unexpected header {header}")
        return rows
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            errors.append(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            continue
        row = dict(zip(header, fields))
        try:
            row["mhz"] = float(row["mhz"])
        except ValueError:
            errors.append(f"{path}:{number}: frequency {row['mhz']} is not a number")
            continue
        if row["report"] not in ("required", "optional"):
            errors.append(f"{path}:{number}: report must be required or optional")
        rows.append(row)
    return rows


def image_bytes(trellis):
    # largest image ecpmulti writes: every frame uncompressed and every EBR initialized
    devices = json.load(open(os.path.join(trellis, "devices.json")))["families"]["ECP5"]["devices"]
    info = devices[PART]
    frame = (info["bits_per_frame"] + info["pad_bits_before_frame"] + info["pad_bits_after_frame"]) // 8
    commands = 0x100 + 64 + 4 + 4 + 4 + 8 + 8 + 4 + 4 + 12 + 10 + 4 + 4
    return commands + info["frames"] * (frame + 3) + EBR_BLOCKS * (8 + 4 + 256 * 9 + 2)


def check(settings_path, clocks_path, lpf_path, trellis):
    errors = []
    settings = read_settings(settings_path, errors)
    clocks = read_clocks(clocks_path, errors)

    # device
    for name, wanted in (("DEVICE", DEVICE), ("PACKAGE", PACKAGE), ("SPEED", SPEED)):
        if settings.get(name) != wanted:
            errors.append(f"{name} is {settings.get(name)!r}, the part needs {wanted!r}")

    # options that weaken the sign-off
    for name, value in settings.items():
        for option in value.split():
            if option.split("=", 1)[0] in FORBIDDEN:
                errors.append(f"{name} carries {option}, which the sign-off does not allow")
    if settings.get("PLACER") not in PLACERS:
        errors.append(f"PLACER {settings.get('PLACER')!r} is not one of {', '.join(PLACERS)}")
    if not settings.get("SEED", "").isdigit():
        errors.append(f"SEED {settings.get('SEED')!r} is not a number")

    # flash layout
    try:
        flash_mbit = int(settings.get("FLASH_MBIT", ""))
        golden = int(settings.get("GOLDEN_ADDRESS", ""), 0)
        spare = int(settings.get("SPARE_ADDRESS", ""), 0)
    except ValueError:
        errors.append("FLASH_MBIT, GOLDEN_ADDRESS and SPARE_ADDRESS must be numbers")
    else:
        if flash_mbit < 16 or flash_mbit & (flash_mbit - 1):
            errors.append(f"FLASH_MBIT {flash_mbit} is not a power of two of at least 16")
        slot = -(-image_bytes(trellis) // SECTOR) * SECTOR
        top_sector = flash_mbit * 1024 * 1024 // 8 - SECTOR
        for name, address in (("GOLDEN_ADDRESS", golden), ("SPARE_ADDRESS", spare)):
            if address % SECTOR:
                errors.append(f"{name} 0x{address:x} is not 64 KB aligned")
        if golden < slot:
            errors.append(f"GOLDEN_ADDRESS 0x{golden:x} leaves less than 0x{slot:x} for the primary image")
        if spare < golden + slot:
            errors.append(f"SPARE_ADDRESS 0x{spare:x} overlaps the golden slot 0x{golden:x} + 0x{slot:x}")
        if spare + slot > top_sector:
            errors.append(f"spare slot ends at 0x{spare + slot:x}, past the top sector at 0x{top_sector:x}")

    # clock targets against the LPF
    seen = set()
    for row in clocks:
        if row["clock"] in seen:
            errors.append(f"clock {row['clock']} listed twice")
        seen.add(row["clock"])
        if row["mhz"] <= 0:
            errors.append(f"clock {row['clock']} has no positive target")
    lpf_frequency = {}
    for number, raw in enumerate(open(lpf_path), 1):
        match = FREQUENCY_RE.match(raw)
        if match:
            lpf_frequency[match.group(1)] = (float(match.group(2)), number)
    ports = {row["lpf_port"]: row for row in clocks if row["lpf_port"] != "-"}
    for port, row in ports.items():
        if port not in lpf_frequency:
            errors.append(f"{lpf_path}: no FREQUENCY for {port} ({row['clock']}, {row['mhz']:g} MHz)")
        elif abs(lpf_frequency[port][0] - row["mhz"]) > 1e-6:
            errors.append(f"{lpf_path}:{lpf_frequency[port][1]}: {port} at {lpf_frequency[port][0]:g} MHz, "
                          f"target {row['mhz']:g} MHz")
    for port, (mhz, number) in lpf_frequency.items():
        if port not in ports:
            errors.append(f"{lpf_path}:{number}: FREQUENCY for {port}, which no clock target names")
    return errors, settings, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--clocks", default="flow/clocks.tsv")
    parser.add_argument("--lpf", default="constraints/hil_top.lpf")
    parser.add_argument("--trellis", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()

    print(f"flow_check: {args.settings}, {args.clocks} and {args.lpf}")
    try:
        errors, settings, clocks = check(args.settings, args.clocks, args.lpf, args.trellis)
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"flow_check: FAIL: {error}")
        return 1
    for error in errors:
        print(f"flow_check: error: {error}")
    if errors:
        print(f"flow_check: FAIL, {len(errors)} errors")
        return 1
    print(f"flow_check: PASS, {PART} {settings['PACKAGE']} speed {settings['SPEED']}, "
          f"{len(clocks)} clock targets, golden image at {settings['GOLDEN_ADDRESS']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
