#!/usr/bin/env python3
# Layout picture with the spare groups marked

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

COLOURS = {
    "g": (255, 60, 60),
    "c": (255, 170, 0),
    "e": (255, 0, 255),
    "r": (0, 220, 255),
}
BACKGROUND = (16, 16, 20)
CORE = (60, 60, 70)
MACRO = (70, 95, 60)
CELL = (120, 120, 125)
FILL = (38, 38, 44)


def read_sizes(lef_paths):
    """Width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_picture: no COMPONENTS in {path}")
    component = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    place = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    cells = []
    for match in component.finditer(section.group(1)):
        found = place.search(match.group(3))
        if not found:
            continue
        x, y, orientation = found.groups()
        cells.append((match.group(1), match.group(2), float(x) / units, float(y) / units, orientation))
    return die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a level's placement with its spare groups marked.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_path)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def box(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(width, max(px0 + 1, int(round((x1 - die[0]) * scale))))
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(height, max(py0 + 1, int(round((die[3] - y0) * scale))))
        line = bytes(colour) * (px1 - px0)
        for py in range(py0, py1):
            start = (py * width + px0) * 3
            pixels[start:start + len(line)] = line

    # draw macros, then cells, then spares on top, each in a box of its own size
    groups = {}
    spares = []
    missing = set()
    for name, master, x, y, orientation in cells:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            group = name.split("_")[1]
            spares.append((group, x, y, w, h))
            groups.setdefault(group, []).append((x, y, x + w, y + h))
        elif h > 20:
            box(x, y, x + w, y + h, MACRO)
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            box(x, y, x + w, y + h, FILL)
        else:
            box(x, y, x + w, y + h, CELL)
    if missing:
        sys.exit(f"spare_picture: no LEF size for {', '.join(sorted(missing))}")

    # Mark each group with a frame a few pixels outside its cells, so that it shows at any scale.
    frame = 3.0 / scale
    for group, boxes in groups.items():
        colour = COLOURS.get(group[0], (255, 255, 255))
        x0 = min(b[0] for b in boxes) - frame
        y0 = min(b[1] for b in boxes) - frame
        x1 = max(b[2] for b in boxes) + frame
        y1 = max(b[3] for b in boxes) + frame
        thick = 1.5 / scale
        box(x0, y0, x1, y0 + thick, colour)
        box(x0, y1 - thick, x1, y1, colour)
        box(x0, y0, x0 + thick, y1, colour)
        box(x1 - thick, y0, x1, y1, colour)
    for group, x, y, w, h in spares:
        box(x, y, x + w, y + h, COLOURS.get(group[0], (255, 255, 255)))

    write_png(args.out, width, height, pixels)
    kinds = {}
    for group in groups:
        kinds[group[0]] = kinds.get(group[0], 0) + 1
    print(f"spare_picture: {len(spares)} spare cells in {len(groups)} groups "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), wrote {args.out}")


if __name__ == "__main__":
    main()
