#!/usr/bin/env python3
"""Spare cells of placed levels: count by master, islands, share of the standard cells and distance to them."""

import argparse
import collections
import os
import pathlib
import re
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
SPARE_NAME = re.compile(r"spare_(\d+)_([A-Za-z0-9_]+)$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
KEYWORDS = {"EEQMASTER", "GENERATE", "SOURCE", "FOREIGN", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO", "WEIGHT",
            "REGION", "PROPERTY"} | set(PLACEMENTS)
TURNED = ("E", "W", "FE", "FW")
SECTION = re.compile(r"\s*COMPONENTS\s+(\d+)\s*;")
SECTION_END = re.compile(r"\s*END\s+COMPONENTS\b")
UNITS = re.compile(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient


def parse_component(text, units):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        return None
    name, master = words[1], words[2]
    groups = " ".join(words[3:]).replace("(", " ( ").replace(")", " ) ").split("+")
    x = y = orient = None
    if groups[0].strip():
        return None
    for group in groups[1:]:
        fields = group.split()
        if not fields or fields[0] not in KEYWORDS:
            return None
        if fields[0] in PLACEMENTS:
            if len(fields) != 6 or fields[1] != "(" or fields[4] != ")":
                return None
            try:
                x, y = int(fields[2]) / units, int(fields[3]) / units
            except ValueError:
                return None
            orient = fields[5]
    return Component(name, master, x, y, orient)


def read_def(path):
    """Components of a DEF. Cells named as fill, taps or decaps are only counted by
    master, because the top holds several hundred thousand of them."""
    units = declared = None
    physical = collections.Counter()
    kept = []
    found = 0
    pending, start = "", 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                match = SECTION.match(line)
                if match:
                    if units is None:
                        sys.exit(f"{path}: no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                    declared = int(match.group(1))
                continue
            if SECTION_END.match(line):
                ended = True
                break
            if line.lstrip().startswith("#"):
                continue
            if not pending.strip():
                start = number
            pending += line
            while ";" in pending:
                text, pending = pending.split(";", 1)
                if not text.strip():
                    continue
                component = parse_component(text, units)
                if component is None:
                    sys.exit(f"{path}:{start}: cannot parse component: {' '.join(text.split())[:100]}")
                found += 1
                if component.master.startswith(PHYSICAL_PREFIXES) and not component.name.startswith("spare_"):
                    physical[component.master] += 1
                else:
                    kept.append(component)
                start = number
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if not ended:
        sys.exit(f"{path}: COMPONENTS section has no END")
    if pending.strip():
        sys.exit(f"{path}:{start}: cannot parse component: {' '.join(pending.split())[:100]}")
    if found != declared:
        sys.exit(f"{path}: {found} components read, the section declares {declared}")
    return kept, physical


def read_lefs(masters, extra):
    """Size and class of the given masters, from the platform's LEFs and any others named."""
    files = sorted(PLATFORM.glob("lef/*.lef")) + [pathlib.Path(name) for name in extra]
    sizes, classes = {}, {}
    for lef in files:
        if not lef.is_file():
            sys.exit(f"no LEF {lef}")
        name = None
        with open(lef, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1] if words[1] in masters and words[1] not in sizes else None
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "CLASS" and len(words) >= 2:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    return sizes, classes


def kind_of(master, cell_class):
    if master.startswith(PHYSICAL_PREFIXES) or cell_class.startswith(PHYSICAL_CLASSES):
        return "physical"
    if cell_class.startswith("CORE"):
        return "standard"
    return "macro"


def outline(component, sizes):
    width, height = sizes[component.master]
    if component.orient in TURNED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def nearest_islands(cells, centres, limit):
    # Cells are visited in bands of rows and the previous cell's island is tried
    # first. A cell within both the limit and the largest distance so far of that
    # island cannot change the result, so only the few others search every island.
    cells = sorted(cells, key=lambda cell: (int(cell[1] // 5.0), cell[0]))
    islands = list(centres.items())
    limit_squared = limit * limit
    largest, farthest, farthest_island = -1.0, None, None
    over = 0
    hint = islands[0][1]
    for x, y, name in cells:
        distance = (x - hint[0]) ** 2 + (y - hint[1]) ** 2
        if distance <= largest and distance <= limit_squared:
            continue
        distance, island = min(((x - cx) ** 2 + (y - cy) ** 2, island) for island, (cx, cy) in islands)
        hint = centres[island]
        if distance > limit_squared:
            over += 1
        if distance > largest:
            largest, farthest, farthest_island = distance, name, island
    return largest ** 0.5, farthest, farthest_island, over


def measure(level, path, extra_lefs, limit):
    components, physical = read_def(path)
    masters = {component.master for component in components} | set(physical)
    sizes, classes = read_lefs(masters, extra_lefs)
    for missing, what in ((masters - sizes.keys(), "SIZE"), (masters - classes.keys(), "CLASS")):
        if missing:
            sys.exit(f"{path}: no LEF gives the {what} of {', '.join(sorted(missing)[:10])}")
    faults = []

    # classify
    spares, cells = [], []
    macros = unplaced = 0
    first_unplaced = None
    for component in components:
        kind = kind_of(component.master, classes[component.master])
        is_spare = component.name.startswith("spare_")
        if kind == "physical" and not is_spare:
            physical[component.master] += 1
            continue
        if kind == "macro" and not is_spare:
            macros += 1
            continue
        if kind != "standard":
            faults.append(f"{level}: {component.name} is a {component.master}, which is not a logic cell")
            continue
        if component.x is None:
            unplaced += 1
            first_unplaced = first_unplaced or component.name
            continue
        (spares if is_spare else cells).append(component)
    if unplaced:
        faults.append(f"{level}: {unplaced} standard cells are not placed, such as {first_unplaced}")

    # islands
    islands = collections.defaultdict(list)
    for spare in spares:
        match = SPARE_NAME.match(spare.name)
        if not match:
            faults.append(f"{level}: {spare.name} does not follow spare_<island>_<name>")
            continue
        islands[match.group(1)].append(spare)
    centres = {}
    for island, members in sorted(islands.items()):
        boxes = [outline(spare, sizes) for spare in members]
        centres[island] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        if not any(classes[spare.master] in TIE_CLASSES or spare.master.startswith("TIE") for spare in members):
            faults.append(f"{level}: island {island} has no tie cell")

    figures = {
        "level": level,
        "path": path,
        "cells": len(cells),
        "physical": sum(physical.values()),
        "macros": macros,
        "spares": len(spares),
        "by_master": collections.Counter(spare.master for spare in spares),
        "islands": len(islands),
        "share": len(spares) / len(cells) if cells else 0.0,
        "limit": limit,
        "distance": None,
    }
    if not spares:
        faults.append(f"{level}: no spare cells")
    if not cells:
        faults.append(f"{level}: no standard cells besides the spares")
    if not centres or not cells:
        return figures, faults

    # reach
    points = []
    for cell in cells:
        x1, y1, x2, y2 = outline(cell, sizes)
        points.append(((x1 + x2) / 2, (y1 + y2) / 2, cell.name))
    distance, farthest, island, over = nearest_islands(points, centres, limit)
    figures.update(distance=distance, farthest=farthest, farthest_island=island, over=over)
    if distance > limit:
        faults.append(f"{level}: {farthest} is {distance:.1f} um from the nearest island centre (island {island}), "
                      f"over the limit of {limit:g} um, and {over} cells are over it")
    return figures, faults


def report(figures):
    lines = [f"{figures['level']} ({figures['path']})",
             f"  standard cells: {figures['cells']} placed instances of CORE-class masters, tie cells included",
             f"  not counted: {figures['spares']} spares, {figures['physical']} fill, tap and decap cells,"
             f" {figures['macros']} macros and partitions",
             f"  spare cells: {figures['spares']} in {figures['islands']} islands"]
    for master, count in sorted(figures["by_master"].items()):
        lines.append(f"    {master:<32} {count:6d}")
    lines.append(f"  spare share: {figures['share']:.2%} ({figures['spares']} spares / {figures['cells']} standard cells)")
    if figures["distance"] is not None:
        lines.append(f"  largest distance to an island centre: {figures['distance']:.1f} um, from {figures['farthest']}"
                     f" to island {figures['farthest_island']} (limit {figures['limit']:g} um,"
                     f" {figures['over']} cells over it)")
    return "\n".join(lines)


def rst_table(rows):
    widths = [max(len(text) for text in column) for column in zip(*rows)]
    rule = " ".join("=" * width for width in widths)
    body = [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, body[0], rule] + body[1:] + [rule])


def rst_level(figures):
    level = figures["level"]
    rows = [["Master", "Spares"]]
    rows += [[f"``{master}``", str(count)] for master, count in sorted(figures["by_master"].items())]
    rows.append(["Total", str(figures["spares"])])
    if figures["distance"] is None:
        distance = "not measured"
    else:
        distance = f"{figures['distance']:.1f} um (``{figures['farthest']}``)"
    summary = [["Figure", "Value"],
               ["Islands", str(figures["islands"])],
               ["Standard cells without spares", str(figures["cells"])],
               ["Spare share", f"{figures['share']:.2%}"],
               ["Largest distance to an island centre", distance],
               ["Limit", f"{figures['limit']:g} um"]]
    return "\n\n".join([f"{level}\n{'-' * len(level)}", rst_table(rows), rst_table(summary)])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level and its placed DEF, once per level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for masters beyond the platform's (the partitions' abstracts)")
    parser.add_argument("--max-distance", type=float, default=30.0,
                        help="largest allowed distance in um from a standard cell to an island centre")
    parser.add_argument("--out", help="also write the tables here as reStructuredText")
    options = parser.parse_args()

    results, faults = [], []
    for level, path in options.level:
        figures, level_faults = measure(level, path, options.lef, options.max_distance)
        results.append(figures)
        faults += level_faults
        print(report(figures))
    verdict = "\n".join(f"FAIL: {fault}" for fault in faults) if faults else "PASS"
    print(verdict)

    if options.out:
        sources = ", ".join(path for _, path in options.level)
        text = [f".. Generated by scripts/spare_cells.py from {sources}", "Spare cells\n==========="]
        text += [rst_level(figures) for figures in results]
        text.append("Standard cells are the placed instances of CORE-class masters other than fill, tap and decap"
                    " cells and the spares. The distance is measured from a cell's centre to the centre of the"
                    " bounding box of the nearest island.")
        text.append("::\n\n" + "\n".join(f"    {line}" for line in verdict.splitlines()))
        pathlib.Path(options.out).write_text("\n\n".join(text) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
