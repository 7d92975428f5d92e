#!/usr/bin/env python3
"""Global routing congestion map"""

import argparse
import re
import struct
import zlib

SCALE = 4
BACKGROUND = (16, 16, 16)
CORE = (90, 90, 90)
MACRO = (60, 90, 150)
LEVELS = [(1, (230, 200, 40)), (2, (240, 130, 30)), (3, (220, 30, 30))]


def read_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    units, die, macros = 1000, None, []
    in_components = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = [n / units for n in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                macros.append((x, y, x + width, y + height))
    return die, macros


def read_overflow(report_path):
    pattern = re.compile(
        r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(report_path).read()
    return [(int(m.group(3)), [float(m.group(i)) for i in range(4, 8)]) for m in pattern.finditer(text)]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("layout", help="DEF with the die and the macros")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    args = parser.parse_args()

    die, macros = read_layout(args.layout, args.lef)
    edges = read_overflow(args.report)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    # paint a box in um, y up
    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (int(round(v * SCALE)) for v in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    fill(die, CORE, outline=True)
    for box in macros:
        fill(box, MACRO)
    total = 0
    for overflow, box in sorted(edges):
        colour = [c for level, c in LEVELS if overflow >= level][-1]
        fill(box, colour)
        total += overflow
    write_png(args.png, pixels, width, height)
    print(f"congestion map: {len(edges)} gcell edges, {total} tracks over capacity, {args.png}")


if __name__ == "__main__":
    main()
