#!/usr/bin/env python3
"""Small PNG of a placed DEF: macros and blocks in grey, cells as dots, chosen instances in colour."""

import argparse
import fnmatch
import os
import pathlib
import re
import struct
import sys
import zlib

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
COLOURS = [(214, 39, 40), (31, 119, 180), (44, 160, 44), (255, 127, 14), (148, 103, 189), (23, 190, 207)]
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def lef_sizes(extra):
    sizes = {}
    for lef in list(PLATFORM.glob("lef/*.lef")) + [pathlib.Path(name) for name in extra]:
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        match = COMPONENT.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks that the DEF places")
    parser.add_argument("--highlight", action="append", default=[], help="instance pattern, one colour each")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)
    width = int((die[2] - die[0]) * arguments.scale) + 1
    height = int((die[3] - die[1]) * arguments.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x1, y1, x2, y2, colour):
        left = max(0, int((x1 - die[0]) * arguments.scale))
        right = min(width - 1, int((x2 - die[0]) * arguments.scale))
        top = max(0, int((die[3] - y2) * arguments.scale))
        bottom = min(height - 1, int((die[3] - y1) * arguments.scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    for name, master, x, y, orient in components:
        size = sizes.get(master)
        if size is None:
            continue
        w, h = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        if w * h > 50:
            paint(x, y, x + w, y + h, (170, 170, 170))
            paint(x, y, x + w, y + 0.5, (90, 90, 90))
            paint(x, y + h - 0.5, x + w, y + h, (90, 90, 90))
            paint(x, y, x + 0.5, y + h, (90, 90, 90))
            paint(x + w - 0.5, y, x + w, y + h, (90, 90, 90))
    for name, master, x, y, orient in components:
        size = sizes.get(master)
        if size is None or size[0] * size[1] > 50:
            continue
        colour = (200, 200, 215)
        for index, pattern in enumerate(arguments.highlight):
            if fnmatch.fnmatchcase(name, pattern):
                colour = COLOURS[index % len(COLOURS)]
                break
        paint(x, y, x + max(size[0], 0.5), y + size[1], colour)
    write_png(arguments.png, width, height, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
