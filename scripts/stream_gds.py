#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the ASAP7 cell layouts merged in."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

# The platform ships no layout for its fake memories, so their cells stay
# empty and are black boxes to the checks.
EMPTY_ALLOWED = re.compile(r"fake.*")


def die_area(path):
    """The DEF's die in um."""
    with open(path) as text:
        head = text.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head).groups()
    return [float(value) / units for value in corners]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of blocks that the DEF places")
    parser.add_argument("--layout", action="append", default=[], help="GDS of blocks that the DEF places")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    # The technology's LEF path counts from the DEF's folder, so every LEF is
    # named here by its full path instead.
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += sorted(PLATFORM.glob("lef/fake*.lef"))
    # A relative LEF path counts from the DEF's folder too, and a macro that
    # is not found becomes an empty cell of no size, which the reader then
    # mirrors about its origin.
    options.lefdef_config.lef_files = [str(path) for path in lefs] + [str(pathlib.Path(path).resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")

    # Cells from LEF are emptied and filled from the layouts. KLayout names
    # the vias of the DEF VIA_*, and those stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    layouts = [PLATFORM / f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
    layouts += [pathlib.Path(path) for path in args.layout]
    for path in layouts:
        layout.read(str(path))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"empty cell {cell.name}, no layout in the platform")
            else:
                print(f"cell {cell.name} has no layout")
                faults += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"orphan cell {cell.name}")
            faults += 1
    # every macro and block stands inside the die, and none overlaps another
    die = die_area(args.def_file)
    boxes = []
    for instance in merged.cell(args.top).each_inst():
        box = instance.dbbox()
        if not instance.cell.name.startswith(("dde_", "fake")):
            continue
        if not (die[0] - 1e-3 <= box.left and box.right <= die[2] + 1e-3 and die[1] - 1e-3 <= box.bottom and box.top <= die[3] + 1e-3):
            print(f"{instance.cell.name} at {instance.trans} reaches out of the die")
            faults += 1
        for name, other in boxes:
            overlap = box & other
            if not overlap.empty() and overlap.width() > 1e-3 and overlap.height() > 1e-3:
                print(f"{instance.cell.name} at {instance.trans} overlaps {name}")
                faults += 1
        boxes.append((instance.cell.name, box))
    if faults:
        sys.exit(f"{faults} cells without layout or out of place")

    # without timestamps the same layout streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.gds, options)
    print(f"wrote {args.gds}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
