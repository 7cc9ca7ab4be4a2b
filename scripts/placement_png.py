#!/usr/bin/env python3
# Placement picture of a routed design

import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402

BEL_RE = re.compile(r"X(\d+)/Y(\d+)/")
WIDTH, HEIGHT = 600, 500
TILE = 4
MAP_X, MAP_Y = 44, 20
COLUMNS, ROWS = 127, 96

BACKGROUND = (255, 255, 255)
GRID = (232, 232, 232)
INK = (40, 40, 40)
OTHER = (150, 150, 150)
COLORS = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 200, 200),
    (240, 50, 230), (150, 190, 20), (170, 110, 40), (0, 0, 128), (128, 0, 0), (0, 128, 128),
]

# 5 x 7 glyphs, one hex byte a row
FONT = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E",
    "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F",
    "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211",
    "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E",
    "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E",
    "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E",
    "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    "_": "0000000000001F", ".": "00000000000C0C", "-": "0000001F000000", "%": "18190204081303",
    ":": "000C0C000C0C00", "/": "00010204081000", " ": "00000000000000", "[": "0E08080808080E",
    "]": "0E02020202020E", "(": "02040808080402", ")": "08040202020408", ",": "00000000000C04",
    "=": "00001F001F0000", "?": "0E110102040004",
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.palette = [BACKGROUND]
        self.pixels = bytearray(width * height)

    def index(self, color):
        if color not in self.palette:
            self.palette.append(color)
        return self.palette.index(color)

    def rect(self, x, y, width, height, color):
        value = self.index(color)
        for row in range(max(y, 0), min(y + height, self.height)):
            start = row * self.width
            self.pixels[start + max(x, 0):start + min(x + width, self.width)] = bytes([value]) * (
                min(x + width, self.width) - max(x, 0))

    def text(self, x, y, text, color=INK):
        for char in text.upper():
            glyph = FONT.get(char, FONT["?"])
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.rect(x + column, y + row, 1, 1, color)
            x += 6

    def png(self):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(color) for color in self.palette)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def hierarchy(name):
    name = name.lstrip("\\").replace("\\", "")
    parts = re.split(r"\.(?![^\[]*\])", name)
    return [re.sub(r"\[.*\]$", "", part) for part in parts[:-1]]


def cell_paths(module):
    # name every cell by its own hierarchy, or by that of a public net it touches
    net_paths = {}
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        path = hierarchy(name)
        if path:
            for bit in net.get("bits", []):
                net_paths.setdefault(bit, path)
    placed = []
    for name, cell in module.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL_RE.match(bel or "")
        if not match:
            continue
        path = hierarchy(name) if not name.startswith("$") else []
        if not path:
            connections = cell.get("connections", {})
            directions = cell.get("port_directions", {})
            ordered = sorted(connections, key=lambda port: directions.get(port) != "output")
            for port in ordered:
                for bit in connections[port]:
                    if bit in net_paths:
                        path = net_paths[bit]
                        break
                if path:
                    break
        placed.append((int(match.group(1)), int(match.group(2)), path))
    return placed


def units_of(placed):
    # descend through wrapper instances that hold nearly all of the hierarchy below them
    prefix = []
    while len(prefix) < 6:
        below = [path[len(prefix)] for _, _, path in placed if path[:len(prefix)] == prefix and len(path) > len(prefix)]
        if not below:
            break
        name, count = collections.Counter(below).most_common(1)[0]
        if count < 0.9 * len(below):
            break
        prefix.append(name)
    depth = len(prefix)
    return prefix, [(x, y, path[depth] if path[:depth] == prefix and len(path) > depth else "top level")
                    for x, y, path in placed]


def outline(canvas, regions):
    # draw each region's border where a tile's neighbour lies outside it
    for name, region in regions.items():
        covered = floorplan.tiles(region["rectangles"])
        for x, y in covered:
            left, top = MAP_X + x * TILE, MAP_Y + y * TILE
            if (x - 1, y) not in covered:
                canvas.rect(left, top, 1, TILE, INK)
            if (x + 1, y) not in covered:
                canvas.rect(left + TILE - 1, top, 1, TILE, INK)
            if (x, y - 1) not in covered:
                canvas.rect(left, top, TILE, 1, INK)
            if (x, y + 1) not in covered:
                canvas.rect(left, top + TILE - 1, TILE, 1, INK)
        x0, y0, _, _ = max(region["rectangles"], key=lambda box: (box[2] - box[0] + 1) * (box[3] - box[1] + 1))
        canvas.text(MAP_X + x0 * TILE + 3, MAP_Y + y0 * TILE + 3, name)


def draw(routed, title, regions=None):
    design = json.load(open(routed))
    module = next(iter(design["modules"].values()))
    placed = cell_paths(module)
    if not placed:
        raise ValueError(f"{routed}: no cell carries a NEXTPNR_BEL placement")
    prefix, cells = units_of(placed)

    # colors by size, the rest grey
    counts = collections.Counter(unit for _, _, unit in cells)
    named = [unit for unit, _ in counts.most_common() if unit != "top level"][:len(COLORS)]
    color_of = {unit: COLORS[i] for i, unit in enumerate(named)}

    canvas = Canvas(WIDTH, HEIGHT)
    canvas.text(MAP_X, 6, title[:90])
    canvas.rect(MAP_X - 1, MAP_Y - 1, COLUMNS * TILE + 2, ROWS * TILE + 2, INK)
    canvas.rect(MAP_X, MAP_Y, COLUMNS * TILE, ROWS * TILE, GRID)
    tiles = collections.defaultdict(collections.Counter)
    for x, y, unit in cells:
        tiles[(x, y)][unit] += 1
    for (x, y), units in tiles.items():
        unit = units.most_common(1)[0][0]
        canvas.rect(MAP_X + x * TILE, MAP_Y + y * TILE, TILE, TILE, color_of.get(unit, OTHER))
    if regions:
        outline(canvas, regions)
    for row in range(0, ROWS, 10):
        canvas.text(MAP_X - 20, MAP_Y + row * TILE - 3, f"{row:2d}")
    for column in range(0, COLUMNS, 20):
        canvas.text(MAP_X + column * TILE - 3, MAP_Y + ROWS * TILE + 4, f"{column}")

    # legend
    legend = named + (["other"] if any(unit not in color_of for unit in counts) else [])
    total = len(cells)
    x0, y0 = MAP_X, MAP_Y + ROWS * TILE + 16
    if prefix:
        canvas.text(x0, y0, "units of " + ".".join(prefix))
        y0 += 12
    for i, unit in enumerate(legend):
        count = counts[unit] if unit != "other" else sum(n for u, n in counts.items() if u not in color_of)
        x = x0 + (i % 3) * 180
        y = y0 + (i // 3) * 12
        canvas.rect(x, y, 8, 8, color_of.get(unit, OTHER))
        canvas.text(x + 12, y + 1, f"{unit[:18]} {100 * count / total:.0f}%")
    return canvas.png(), legend


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--title", default="")
    parser.add_argument("--regions", help="floorplan table whose regions are outlined")
    args = parser.parse_args()

    try:
        regions = floorplan.read_table(args.regions) if args.regions else None
        data, legend = draw(args.routed, args.title or args.routed, regions)
    except (OSError, ValueError, KeyError, StopIteration, json.JSONDecodeError, floorplan.FloorplanError) as error:
        print(f"placement_png: FAIL: {error}")
        return 1
    with open(args.out, "wb") as handle:
        handle.write(data)
    print(f"placement_png: wrote {args.out}, {len(data)} bytes, units {', '.join(legend)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
