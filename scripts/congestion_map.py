#!/usr/bin/env python3
# Congestion map of a global route

import os
import re
import struct
import sys
import zlib

PIXELS_PER_UM = 4
BACKGROUND = (24, 28, 48)
MACRO = (110, 110, 120)


def colour(overflow, worst):
    # Yellow for one track over, through orange to red at the worst cell
    share = 0.0 if worst <= 1 else (overflow - 1) / (worst - 1)
    return (240, round(220 - 190 * share), 40)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", header))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def read_outline(path):
    die = None
    macros = []
    with open(path) as outline:
        for line in outline:
            kind, *box = line.split()
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append(box)
    if die is None:
        sys.exit(f"congestion_map: no die in {path}")
    return die, macros


def read_congestion(path):
    # Each entry of the router's report gives the overflow and the box of one cell
    # The router writes no report when nothing overflows
    cells = []
    if not os.path.exists(path):
        return cells
    with open(path) as report:
        text = report.read()
    for entry in text.split("violation type:")[1:]:
        overflow = re.search(r"overflow:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if overflow and box:
            cells.append(([float(value) for value in box.groups()], int(overflow.group(1))))
    return cells


def main(outline_path, report_path, target):
    print(f"congestion_map: reading {outline_path} and {report_path}")
    die, macros = read_outline(outline_path)
    cells = read_congestion(report_path)
    width = round((die[2] - die[0]) * PIXELS_PER_UM)
    height = round((die[3] - die[1]) * PIXELS_PER_UM)
    rows = [[BACKGROUND for _ in range(width)] for _ in range(height)]

    def paint(box, rgb):
        x0 = max(0, int((box[0] - die[0]) * PIXELS_PER_UM))
        x1 = min(width, max(x0 + 1, round((box[2] - die[0]) * PIXELS_PER_UM)))
        y0 = max(0, int((box[1] - die[1]) * PIXELS_PER_UM))
        y1 = min(height, max(y0 + 1, round((box[3] - die[1]) * PIXELS_PER_UM)))
        for y in range(y0, y1):
            row = rows[height - 1 - y]
            for x in range(x0, x1):
                row[x] = rgb

    for box in macros:
        paint(box, MACRO)
    worst = max((overflow for _, overflow in cells), default=0)
    for box, overflow in cells:
        paint(box, colour(overflow, worst))

    write_png(target, width, height, [[value for rgb in row for value in rgb] for row in rows])
    total = sum(overflow for _, overflow in cells)
    print(f"congestion_map: {len(cells)} cells over capacity, total overflow {total}, "
          f"worst {worst}, wrote {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py OUTLINE.txt CONGESTION.rpt PICTURE.png")
    main(*sys.argv[1:])
