#!/usr/bin/env python3
"""PNG map of the gcells that a global route's congestion report lists, shaded by usage over capacity."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import lef_sizes, read_def, write_png  # noqa: E402

ENTRY = re.compile(r"violation type: (\w+) congestion[^\n]*\n(?:\s*srcs:[^\n]*\n)?\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks that the DEF places")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_file)
    sizes = lef_sizes(arguments.lef)
    width = int((die[2] - die[0]) * arguments.scale) + 1
    height = int((die[3] - die[1]) * arguments.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x1, y1, x2, y2, colour):
        left, right = max(0, int((x1 - die[0]) * arguments.scale)), min(width - 1, int((x2 - die[0]) * arguments.scale))
        top, bottom = max(0, int((die[3] - y2) * arguments.scale)), min(height - 1, int((die[3] - y1) * arguments.scale))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    for name, master, x, y, orient in components:
        size = sizes.get(master)
        if size and size[0] * size[1] > 50:
            w, h = size
            paint(x, y, x + w, y + h, (225, 225, 225))
    worst = {}
    for kind, capacity, usage, x1, y1, x2, y2 in ENTRY.findall(open(arguments.report).read()):
        key = (float(x1), float(y1), float(x2), float(y2))
        share = int(usage) / max(int(capacity), 1)
        worst[key] = max(worst.get(key, 0.0), share)
    for (x1, y1, x2, y2), share in worst.items():
        level = min(max((share - 1.0) / 3.0, 0.0), 1.0)
        paint(x1, y1, x2, y2, (255, int(220 * (1 - level)), 0))
    write_png(arguments.png, width, height, pixels)
    print(f"{len(worst)} gcells over capacity in the report, worst usage {max(worst.values(), default=0):.1f} times capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
