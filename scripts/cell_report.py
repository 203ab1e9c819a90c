#!/usr/bin/env python3
"""Cell count, area and threshold mix of gate netlists, from the platform's LEF sizes."""

import argparse
import collections
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def lef_sizes(extra=()):
    sizes = {}
    for lef in list(PLATFORM.glob("lef/*.lef")) + [pathlib.Path(name) for name in extra]:
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def count(netlist, sizes):
    masters = collections.Counter(
        match.group(1) for match in INSTANCE.finditer(netlist.read_text())
        if match.group(1) not in KEYWORDS)
    figures = collections.Counter()
    for master, number in masters.items():
        area = sizes.get(master)
        if area is None:
            continue
        if master.startswith(("fakeram", "fakeregfile", "dde_")):
            figures["macros"] += number
            figures["macro_area"] += number * area
            continue
        figures["cells"] += number
        figures["cell_area"] += number * area
        if master.startswith(("DFF", "SDF", "ASYNC")):
            figures["registers"] += number
        if master.startswith("ICG"):
            figures["clock_gates"] += number
        threshold = master.rsplit("_", 1)[-1]
        figures[{"L": "lvt", "R": "rvt", "SL": "slvt"}.get(threshold, "other")] += number
    unknown = [master for master in masters if master not in sizes]
    return figures, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, or synthesis folders holding netlist.v")
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks that a netlist instantiates")
    arguments = parser.parse_args()
    sizes = lef_sizes(arguments.lef)
    print(f"{'netlist':40} {'cells':>7} {'regs':>6} {'gates':>5} {'area um2':>9} {'macros':>6} {'SLVT %':>6} {'LVT %':>6}")
    for name in arguments.netlists:
        path = pathlib.Path(name)
        if path.is_dir():
            path = path / "netlist.v"
        figures, unknown = count(path, sizes)
        if unknown:
            print(f"{path}: no size for {', '.join(sorted(unknown)[:5])}", file=sys.stderr)
            return 1
        cells = max(figures["cells"], 1)
        print(f"{str(path):40} {figures['cells']:7d} {figures['registers']:6d} {figures['clock_gates']:5d} "
              f"{figures['cell_area']:9.1f} {figures['macros']:6d} {100 * figures['slvt'] / cells:6.1f} "
              f"{100 * figures['lvt'] / cells:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
