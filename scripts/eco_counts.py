#!/usr/bin/env python3
"""Cells that a timing ECO changed, counted from each level's DEFs before and after it (A0 and B0 by default)."""

import argparse
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
# the platform's memories and the hardened partitions
BLOCKS = ("fakeram", "fakeregfile", "dde_")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def cell_classes():
    """LEF class of every standard cell of the platform."""
    classes = {}
    for lef in sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_*.lef")):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
    if not classes:
        sys.exit(f"no standard-cell LEF under {PLATFORM}")
    return classes


def components(path, classes):
    """Standard cells of a DEF, as name: (master, placement). Taps and fill
    are left out, and so are macros and blocks."""
    text = pathlib.Path(path).read_text()
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    total = 0
    for entry in found.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"{path}: unreadable component: {entry.strip()[:80]}")
        total += 1
        name, master = words[1], words[2]
        if master not in classes and not master.startswith(BLOCKS):
            sys.exit(f"{path}: {name} is a {master}, which is neither a standard cell nor a known block")
        if classes.get(master, "BLOCK") in ("BLOCK", "CORE SPACER", "CORE WELLTAP"):
            continue
        place = PLACEMENT.search(entry)
        if not place:
            sys.exit(f"{path}: {name} is not placed")
        cells[name] = (master, place.group(2, 3, 4))
    if total != int(found.group(1)):
        sys.exit(f"{path}: {total} components read, the section says {found.group(1)}")
    return cells


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def compare(level, before, after):
    figures = {"level": level, "cells": len(before)}
    common = before.keys() & after.keys()
    figures["added"] = len(after.keys() - before.keys())
    figures["removed"] = len(before.keys() - after.keys())
    swapped = resized = flops_swapped = 0
    for name in common:
        old, new = before[name][0], after[name][0]
        if old == new:
            continue
        if THRESHOLD.sub("", old) == THRESHOLD.sub("", new):
            swapped += 1
            flops_swapped += is_flop(old)
        else:
            resized += 1
    figures["resized"] = resized
    figures["swapped"] = swapped
    figures["flops_swapped"] = flops_swapped
    figures["moved"] = sum(1 for name in common if before[name][1] != after[name][1])
    figures["flops_before"] = sum(1 for master, _ in before.values() if is_flop(master))
    figures["flops_after"] = sum(1 for master, _ in after.values() if is_flop(master))
    figures["slvt_after"] = sum(1 for master, _ in after.values() if master.endswith("_ASAP7_75t_SL"))
    figures["cells_after"] = len(after)
    # threshold swaps count with the resized cells against the limit
    figures["changed_share"] = (figures["added"] + resized + swapped) / len(before)
    figures["moved_share"] = figures["moved"] / len(before)
    figures["slvt_share"] = figures["slvt_after"] / len(after)
    return figures


def faults_of(figures, limits):
    faults = []
    level = figures["level"]
    if figures["changed_share"] > limits.change_share:
        faults.append(f"{level}: {figures['changed_share']:.2%} of the cells added or resized, over {limits.change_share:.0%}")
    if figures["moved_share"] > limits.move_share:
        faults.append(f"{level}: {figures['moved_share']:.2%} of the cells moved, over {limits.move_share:.0%}")
    if figures["flops_after"] != figures["flops_before"]:
        faults.append(f"{level}: {figures['flops_after']} flops in {limits.after} against {figures['flops_before']} "
                      f"in {limits.before}")
    if figures["removed"]:
        faults.append(f"{level}: {figures['removed']} {limits.before} cells removed")
    if figures["slvt_share"] > limits.slvt_share:
        faults.append(f"{level}: SLVT is {figures['slvt_share']:.2%} of the cells, over {limits.slvt_share:.0%}")
    return faults


def table(rows, before, after):
    header = ["level", f"{before} cells", "added", "resized", "Vt swaps", "of them flops", "removed", "moved",
              "added or resized", "moved share", f"flops {before}", f"flops {after}", f"SLVT {after}"]
    lines = []
    for row in rows:
        lines.append([row["level"], str(row["cells"]), str(row["added"]), str(row["resized"]),
                      str(row["swapped"]), str(row["flops_swapped"]), str(row["removed"]), str(row["moved"]),
                      f"{row['changed_share']:.2%}", f"{row['moved_share']:.2%}",
                      str(row["flops_before"]), str(row["flops_after"]), f"{row['slvt_share']:.2%}"])
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    out += [" ".join(text.ljust(width) for text, width in zip(line, widths)) for line in lines]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE_DEF", "AFTER_DEF"))
    parser.add_argument("--before", default="A0", help="name of the revision that the ECO started from")
    parser.add_argument("--after", default="B0", help="name of the revision that the ECO wrote")
    parser.add_argument("--move-share", type=float, default=0.03)
    parser.add_argument("--change-share", type=float, default=0.05)
    parser.add_argument("--slvt-share", type=float, default=0.25)
    parser.add_argument("--out", help="also write the table here")
    limits = parser.parse_args()

    classes = cell_classes()
    rows = []
    for level, before_def, after_def in limits.level:
        before = components(before_def, classes)
        after = components(after_def, classes)
        if not before:
            sys.exit(f"{before_def}: no standard cells")
        rows.append(compare(level, before, after))

    text = table(rows, limits.before, limits.after)
    text += (f"\n\nLimits: {limits.change_share:.0%} of {limits.before}'s standard cells added, resized or swapped in"
             f" threshold, {limits.move_share:.0%} moved, no flop added or removed, SLVT at most {limits.slvt_share:.0%}."
             " Taps and fill are not counted.\n")
    faults = [fault for row in rows for fault in faults_of(row, limits)]
    text += "\n" + ("\n".join(f"FAIL: {fault}" for fault in faults) if faults else "PASS") + "\n"
    print(text, end="")
    if limits.out:
        sources = ", ".join(f"{before} and {after}" for _, before, after in limits.level)
        pathlib.Path(limits.out).write_text(f".. written by scripts/eco_counts.py from {sources}\n\n{text}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
