#!/usr/bin/env python3
"""Congestion map picture from a global-route congestion report"""

import re
import struct
import sys
import zlib

SCALE_UM = 2.0
COLORS = {"macro": (170, 170, 220), "blockage": (250, 240, 160)}


def read_boxes(path):
    die = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in COLORS:
                shapes.append((fields[0], [float(value) for value in fields[-4:]]))
    if die is None:
        sys.exit(f"congestion_map: no die line in {path}")
    return die, shapes


def read_overflow(path):
    cells = []
    overflow = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"overflow:(\d+)", line)
            if match:
                overflow = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if overflow is None:
                    sys.exit(f"congestion_map: box without an overflow figure in {path}: {line.strip()}")
                cells.append((overflow, [float(value) for value in match.groups()]))
                overflow = None
    return cells


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[height - 1 - y] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py BOXES.txt CONGESTION.rpt OUT.png")
    die, shapes = read_boxes(sys.argv[1])
    cells = read_overflow(sys.argv[2])
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1

    # Paint macros and routing-only blockages, then overflow from orange to red
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for kind, (x1, y1, x2, y2) in shapes:
        for y in range(max(0, int(y1 / SCALE_UM)), min(height, int(y2 / SCALE_UM))):
            for x in range(max(0, int(x1 / SCALE_UM)), min(width, int(x2 / SCALE_UM))):
                pixels[y][x] = COLORS[kind]
    total = [[0] * width for _ in range(height)]
    for overflow, (x1, y1, x2, y2) in cells:
        for y in range(max(0, int(y1 / SCALE_UM)), min(height, int(y2 / SCALE_UM) + 1)):
            for x in range(max(0, int(x1 / SCALE_UM)), min(width, int(x2 / SCALE_UM) + 1)):
                total[y][x] += overflow
    for y in range(height):
        for x in range(width):
            if total[y][x]:
                pixels[y][x] = (255, max(0, 200 - 40 * total[y][x]), 0)
    write_png(sys.argv[3], pixels, width, height)
    print(f"congestion_map: {len(cells)} overflowing cells, total overflow {sum(c[0] for c in cells)}, "
          f"picture {width} x {height} px in {sys.argv[3]}")


if __name__ == "__main__":
    main()
