#!/usr/bin/env python3
"""Congestion map of the top"""

import argparse
import re
import struct
import zlib

import floorplan_top as plan

SCALE = 3.0


def read_report(path, width, height):
    grid = [[0.0] * width for _ in range(height)]
    for block in open(path).read().split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            continue
        ratio = int(usage.group(2)) / max(int(usage.group(1)), 1)
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        for y in range(int(y0 / SCALE), min(height, int(y1 / SCALE) + 1)):
            for x in range(int(x0 / SCALE), min(width, int(x1 / SCALE) + 1)):
                grid[y][x] = max(grid[y][x], ratio)
    return grid


def colour(ratio, x, y, banks):
    inside = any(bx <= x * SCALE <= bx + plan.BANK_WIDTH and by <= y * SCALE <= by + plan.BANK_HEIGHT
                 for bx, by, _ in banks)
    if inside:
        return (60, 60, 90) if ratio <= 0 else (160, 0, 160)
    if ratio <= 0:
        return (20, 20, 20)
    if ratio < 1.5:
        return (255, 200, 0)
    if ratio < 3:
        return (255, 110, 0)
    return (230, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's congestion report of the top.")
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()

    width, height = int(plan.DIE_WIDTH / SCALE), int(plan.DIE_HEIGHT / SCALE)
    banks = list(plan.bank_sites()[0].values())
    grid = read_report(args.report, width, height)

    # draw rows from the north edge down
    rows = []
    for y in range(height - 1, -1, -1):
        row = bytearray([0])
        for x in range(width):
            row.extend(colour(grid[y][x], x, y, banks))
        rows.append(bytes(row))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
           + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
    open(args.image, "wb").write(png)
    over = sum(1 for row in grid for ratio in row if ratio > 0)
    print(f"congestion: wrote {args.image}, {over} of {width * height} cells over capacity")


if __name__ == "__main__":
    main()
