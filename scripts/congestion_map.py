#!/usr/bin/env python3
"""Global-routing overflow map from the router's congestion report, as a PNG.

Each reported gcell adds its overflow to the pixels it covers. Black is no overflow; the scale runs
through red to yellow and white at the largest sum. Usage:
    congestion_map.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM OUT.png [PIXELS_WIDE]
"""

import re
import struct
import sys
import zlib


def read_report(path):
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    overflow = re.compile(r"overflow:(\d+)")
    entries = []
    current = None
    with open(path) as report:
        for line in report:
            found = overflow.search(line)
            if found:
                current = int(found.group(1))
                continue
            found = box.search(line)
            if found:
                if current is None:
                    raise SystemExit(f"{path}: a bbox without an overflow figure")
                entries.append((tuple(float(value) for value in found.groups()), current))
                current = None
    if not entries:
        raise SystemExit(f"{path}: no congestion entries")
    return entries


def colour(level):
    # black, red, yellow, white
    level = max(0.0, min(1.0, level))
    if level < 1 / 3:
        return (int(765 * level), 0, 0)
    if level < 2 / 3:
        return (255, int(765 * (level - 1 / 3)), 0)
    return (255, 255, int(765 * (level - 2 / 3)))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    report, die_width, die_height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 800
    height = max(1, round(width * die_height / die_width))
    scale = width / die_width
    grid = [[0.0] * width for _ in range(height)]
    total = 0
    for (x0, y0, x1, y1), overflow in read_report(report):
        total += overflow
        left, right = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
        bottom, top = int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))
        for y in range(max(0, bottom), min(height, top)):
            row = grid[height - 1 - y]
            for x in range(max(0, left), min(width, right)):
                row[x] += overflow
    peak = max(max(row) for row in grid) or 1.0
    rows = []
    for row in grid:
        pixels = []
        for value in row:
            pixels.extend(colour(value / peak) if value else (0, 0, 0))
        rows.append(pixels)
    write_png(out, width, height, rows)
    print(f"congestion map: {total} gcell-layer overflow in the report, peak {peak:.0f} a pixel, {out}")


if __name__ == "__main__":
    main()
