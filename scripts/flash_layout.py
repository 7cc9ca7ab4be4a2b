#!/usr/bin/env python3
# Flash layout check

import argparse
import json
import os
import re
import sys

SECTOR = 0x10000
PAD = 0x100
PREAMBLE = b"\xff\xff\xbd\xb3"
HEADER_RE = re.compile(rb"\xff\x00((?:[\x20-\x7e]*\x00)+)\xff" + re.escape(PREAMBLE))
JUMP_RE = re.compile(re.escape(PREAMBLE) + rb"\xff{4}\x22\x00{7}\x7e\x00{3}\x03(...)", re.S)

RESET_CRC, VERIFY_ID, COMP_DICT, CONTROL0 = 0x3B, 0xE2, 0x02, 0x22
INIT_ADDRESS, INCR_RTI, INCR_CMP = 0x46, 0x82, 0xB8
SECURITY, USERCODE, DONE = 0xCE, 0xC2, 0x5E
EBR_ADDRESS, EBR_WRITE, SPI_MODE, JUMP, DUMMY = 0xF6, 0xB2, 0x79, 0x7E, 0xFF
MULTIBOOT = 1 << 20


def crc_table():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x8005) if value & 0x8000 else (value << 1)
        table.append(value & 0xFFFF)
    return table


TABLE = crc_table()


class ParseError(Exception):
    pass


class Reader:
    def __init__(self, data, position):
        self.data = data
        self.position = position
        self.crc = 0

    def byte(self, count_crc=True):
        if self.position >= len(self.data):
            raise ParseError("runs past the end of the image")
        value = self.data[self.position]
        self.position += 1
        if count_crc:
            self.crc = ((self.crc << 8) & 0xFFFF) ^ TABLE[(self.crc >> 8) ^ value]
        return value

    def take(self, count):
        chunk = self.data[self.position:self.position + count]
        if len(chunk) < count:
            raise ParseError("runs past the end of the image")
        self.position += count
        crc = self.crc
        for value in chunk:
            crc = ((crc << 8) & 0xFFFF) ^ TABLE[(crc >> 8) ^ value]
        self.crc = crc
        return chunk

    def check_crc(self):
        expected = self.crc
        found = (self.byte(False) << 8) | self.byte(False)
        if found != expected:
            raise ParseError(f"CRC 0x{found:04x} at 0x{self.position - 2:x}, computed 0x{expected:04x}")
        self.crc = 0


def load_devices(trellis):
    path = os.path.join(trellis, "devices.json")
    if not os.path.isfile(path):
        raise ParseError(f"no Trellis device list at {path}")
    devices = json.load(open(path))["families"]["ECP5"]["devices"]
    return {int(info["idcode"], 16): (name, info) for name, info in devices.items()}


def parse_image(data, start, devices):
    match = HEADER_RE.match(data, start)
    metadata = [text.decode() for text in match.group(1).split(b"\x00")[:-1]]
    reader = Reader(data, match.end())
    device = None
    control0 = None
    frames_seen = 0
    while True:
        command = reader.byte(False)
        if command != DUMMY:
            reader.crc = ((reader.crc << 8) & 0xFFFF) ^ TABLE[(reader.crc >> 8) ^ command]
        if command == DUMMY:
            continue
        if command == RESET_CRC:
            reader.take(3)
            reader.crc = 0
        elif command == VERIFY_ID:
            reader.take(3)
            idcode = int.from_bytes(reader.take(4), "big")
            if idcode not in devices:
                raise ParseError(f"unknown IDCODE 0x{idcode:08x}")
            device = devices[idcode]
        elif command == CONTROL0:
            reader.take(3)
            control0 = int.from_bytes(reader.take(4), "big")
        elif command in (INIT_ADDRESS, SECURITY):
            reader.take(3)
        elif command == SPI_MODE:
            reader.take(3)
        elif command == USERCODE:
            check = reader.byte() & 0x80
            reader.take(6)
            if check:
                reader.check_crc()
        elif command == COMP_DICT or command == INCR_CMP:
            raise ParseError("compressed frames, which an assembled flash image never has")
        elif command == INCR_RTI:
            if device is None:
                raise ParseError("frames before VERIFY_ID")
            params = reader.take(3)
            check = params[0] & 0x80
            every_frame = check and not params[0] & 0x40
            dummy = params[0] & 0x0F
            count = (params[1] << 8) | params[2]
            info = device[1]
            if count != info["frames"]:
                raise ParseError(f"{count} frames, {device[0]} has {info['frames']}")
            frame_bytes = (info["bits_per_frame"] + info["pad_bits_after_frame"] + info["pad_bits_before_frame"]) // 8
            for index in range(count):
                reader.take(frame_bytes)
                if every_frame or (check and index == count - 1):
                    reader.check_crc()
                reader.take(dummy)
            frames_seen += count
        elif command == EBR_ADDRESS:
            reader.take(7)
        elif command == EBR_WRITE:
            params = reader.take(3)
            reader.take(9 * ((params[1] << 8) | params[2]))
            reader.check_crc()
        elif command == DONE:
            reader.take(3)
            break
        elif command == JUMP:
            raise ParseError("jump command inside a configuration image")
        else:
            raise ParseError(f"unknown command 0x{command:02x} at 0x{reader.position - 1:x}")
    if not frames_seen:
        raise ParseError("no configuration frames")
    return {
        "start": start,
        "end": reader.position,
        "metadata": metadata,
        "device": device[0],
        "multiboot": bool(control0 is not None and control0 & MULTIBOOT),
    }


def check(data, flash_bytes, golden, spare, part, devices):
    errors = []
    notes = []

    # flash size and addresses
    if len(data) > flash_bytes:
        errors.append(f"image is {len(data)} bytes, flash holds {flash_bytes}")
    top_sector = flash_bytes - SECTOR
    for name, address in (("golden", golden), ("spare", spare)):
        if address is None:
            continue
        if address % SECTOR:
            errors.append(f"{name} address 0x{address:x} is not 64 KB aligned")
        if address == 0:
            errors.append(f"{name} address is 0, where the device boots the primary image")
        if address >= top_sector:
            errors.append(f"{name} address 0x{address:x} is inside the top sector")

    # configuration images
    images = []
    for match in HEADER_RE.finditer(data):
        try:
            image = parse_image(data, match.start(), devices)
        except ParseError as error:
            errors.append(f"image at 0x{match.start():x}: {error}")
            continue
        pad_start = image["start"] - PAD
        image["address"] = pad_start if pad_start >= 0 and data[pad_start:image["start"]] == b"\xff" * PAD else image["start"]
        images.append(image)
        notes.append(f"image at 0x{image['address']:06x} to 0x{image['end']:06x}, {image['device']}, "
                     f"{'multiboot' if image['multiboot'] else 'single boot'}, {' '.join(image['metadata'])}")
    for image in images:
        if image["device"] != part:
            errors.append(f"image at 0x{image['address']:x} is for {image['device']}, not {part}")
        if not image["multiboot"]:
            errors.append(f"image at 0x{image['address']:x} lacks the multiboot flag")
    addresses = {image["address"]: image for image in images}
    if 0 not in addresses:
        errors.append("no primary image at address 0")
    if golden not in addresses:
        errors.append(f"no golden image at 0x{golden:x}")
    if spare is not None and spare not in addresses:
        errors.append(f"no spare golden copy at 0x{spare:x}")
    expected = {0, golden} | ({spare} if spare is not None else set())
    for address in sorted(set(addresses) - expected):
        errors.append(f"unexpected image at 0x{address:x}")

    # jump in the top sector
    jump_address = flash_bytes - PAD
    jump = JUMP_RE.match(data, jump_address + 16) if len(data) > jump_address else None
    jump_end = None
    if not jump:
        errors.append(f"no jump command at 0x{jump_address:x}")
    else:
        target = int.from_bytes(jump.group(1), "big")
        jump_end = jump.end()
        notes.append(f"jump at 0x{jump_address:06x} to 0x{target:06x}")
        if target != golden:
            errors.append(f"jump goes to 0x{target:x}, golden image is at 0x{golden:x}")
        if target % SECTOR:
            errors.append(f"jump target 0x{target:x} is not 64 KB aligned")
    for match in JUMP_RE.finditer(data):
        if match.start() != jump_address + 16:
            errors.append(f"stray jump command at 0x{match.start():x}")

    # overlap and stray data
    regions = sorted((image["address"], image["end"], f"image at 0x{image['address']:x}") for image in images)
    if jump_end is not None:
        regions.append((jump_address, jump_end, "jump"))
    for (start, end, name), (next_start, _, next_name) in zip(regions, regions[1:]):
        if end > next_start:
            errors.append(f"{name} ends at 0x{end:x}, inside {next_name} at 0x{next_start:x}")
    for image in images:
        if image["end"] > top_sector:
            errors.append(f"image at 0x{image['address']:x} reaches into the top sector")
        if image["address"] == 0 and image["end"] > golden:
            errors.append(f"primary image ends at 0x{image['end']:x}, past the golden address")
    erased = bytearray(data)
    for start, end, _ in regions:
        end = min(end, len(data))
        erased[start:end] = b"\xff" * (end - start)
    stray = re.search(rb"[^\xff]", erased)
    if stray:
        errors.append(f"data outside every image and the jump at 0x{stray.start():x}")
    return errors, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("image")
    parser.add_argument("--flash-mbit", type=int, required=True)
    parser.add_argument("--golden", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--spare", type=lambda text: int(text, 0), default=None)
    parser.add_argument("--part", default="LFE5U-85F")
    parser.add_argument("--trellis", default=None)
    args = parser.parse_args()

    print(f"flash_layout: {args.image}, {args.flash_mbit} Mbit, golden at 0x{args.golden:x}")
    trellis = args.trellis or os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    try:
        devices = load_devices(trellis)
        data = open(args.image, "rb").read()
    except (OSError, ParseError) as error:
        print(f"flash_layout: FAIL: {error}")
        return 1
    errors, notes = check(data, args.flash_mbit * 1024 * 1024 // 8, args.golden, args.spare, args.part, devices)
    for note in notes:
        print(f"flash_layout: {note}")
    for error in errors:
        print(f"flash_layout: error: {error}")
    if errors:
        print(f"flash_layout: FAIL, {len(errors)} errors")
        return 1
    print("flash_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
