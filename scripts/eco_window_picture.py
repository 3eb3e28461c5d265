#!/usr/bin/env python3
# Picture of the ECO window

import argparse
import re
import struct
import zlib
from pathlib import Path

FILL = (225, 225, 225)
CELL = (150, 150, 160)
PATCH = (215, 40, 40)
WINDOW = (30, 80, 220)
EMPTY = (255, 255, 255)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    return sizes


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--patch", default="eco_", help="name prefix of the patch's cells")
    parser.add_argument("--start", help="DEF that the ECO started from: every cell that it lacks is marked as new")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.window.split())
    left, bottom = x0 - args.margin, y0 - args.margin
    width = int((x1 - x0 + 2 * args.margin) * args.scale)
    height = int((y1 - y0 + 2 * args.margin) * args.scale)
    sizes = read_sizes(args.lef)
    image = [[EMPTY] * width for _ in range(height)]

    # names of the start's cells
    known = None
    if args.start:
        known = set()
        inside = False
        with open(args.start) as stream:
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    known.add(line.split()[1])
        if not known:
            raise SystemExit(f"window_picture: no cells in {args.start}")

    # cells of the area, the patch's drawn last
    cells = []
    pattern = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    inside = False
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if not match or match.group(2) not in sizes:
                    continue
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                dx, dy = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    dx, dy = dy, dx
                if x + dx < left or x > left + width / args.scale or y + dy < bottom or y > bottom + height / args.scale:
                    continue
                new = name not in known if known is not None else name.startswith(args.patch)
                kind = FILL if "fill" in master else PATCH if new else CELL
                cells.append((kind == PATCH, kind, x, y, dx, dy))
    patch = sum(1 for item in cells if item[0])
    print(f"window_picture: {len(cells)} cells in the area, {patch} of them new")
    for _, kind, x, y, dx, dy in sorted(cells, key=lambda item: item[0]):
        column0 = max(0, int((x - left) * args.scale) + 1)
        column1 = min(width, int((x + dx - left) * args.scale) - 1)
        row0 = max(0, int((y - bottom) * args.scale) + 1)
        row1 = min(height, int((y + dy - bottom) * args.scale) - 1)
        for row in range(row0, row1):
            image[height - 1 - row][column0:column1] = [kind] * (column1 - column0)

    # frame of the window, two pixels wide
    for row in range(height):
        for column in range(width):
            x = left + column / args.scale
            y = bottom + (height - 1 - row) / args.scale
            near_x = min(abs(x - x0), abs(x - x1)) < 2 / args.scale and y0 <= y <= y1
            near_y = min(abs(y - y0), abs(y - y1)) < 2 / args.scale and x0 <= x <= x1
            if near_x or near_y:
                image[row][column] = WINDOW

    rows = [b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image]
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(args.out).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))
    print(f"window_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
