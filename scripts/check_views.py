#!/usr/bin/env python3
"""Corner order of every level's Liberty timing views, per revision.

A timing view written with several corners loaded takes the slow corner's
clock-to-output into the fast view, which hides hold misses where the top
reads it. The flow writes each corner in a session of its own
(flow/lib/run_views.tcl); this check reads the three views of each level
and revision and fails unless every clock-to-output arc (timing_type
rising_edge, cell_rise and cell_fall at the table's first entry) is
strictly faster at FF than at TT, and at TT than at SS. It also fails on a
missing view, a view without such arcs, arcs that differ between the
corners, or a table it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path

LEVELS = ["dde_lane", "dde_front", "scheat_dde"]
FOLDERS = {"A0": "", "B0": "b0/", "C0": "c0/", "D0": "d0/", "D1": "d1/", "E0": "e0/"}
# D1 changes the top alone and E0 the front end and top, and their lanes are
# D0's, checked there
OWN_LEVELS = {"D1": ["scheat_dde"], "E0": ["dde_front", "scheat_dde"]}
CORNERS = ["fast", "typical", "slow"]

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(')
VALUES = re.compile(r'values\s*\(\s*\\?\s*"\s*([-+0-9.eE]+)')


def arcs(path):
    """Clock-to-output arcs: {(pin, related, n, table): first value}."""
    found = {}
    pin = related = kind = table = None
    count = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if TIMING.match(line):
            related = kind = table = None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            kind = match.group(1)
            if kind == "rising_edge":
                key = (pin, related)
                count[key] = count.get(key, 0) + 1
            continue
        match = TABLE.match(line)
        if match and kind == "rising_edge":
            table = match.group(1)
            continue
        if table and "values" in line:
            value = VALUES.search(line)
            if not value:
                sys.exit(f"{path}:{number}: unparsed values line")
            found[(pin, related, count[(pin, related)], table)] = float(value.group(1))
            table = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the build folder that holds A0 and the later revisions' folders")
    parser.add_argument("--revisions", default=",".join(FOLDERS))
    args = parser.parse_args()

    failed = False
    for revision in args.revisions.split(","):
        if revision not in FOLDERS:
            sys.exit(f"unknown revision {revision}")
        for level in LEVELS:
            if level not in OWN_LEVELS.get(revision, LEVELS):
                print(f"{revision} {level:<10} D0's views, checked with D0")
                continue
            folder = Path(args.build) / f"{FOLDERS[revision]}{level}" / "views"
            views = {}
            for corner in CORNERS:
                path = folder / f"{level}_{corner}.lib"
                if not path.is_file():
                    print(f"{revision} {level:<10} missing {path}")
                    failed = True
                    break
                views[corner] = arcs(path)
            if len(views) < len(CORNERS):
                continue
            keys = set(views["slow"])
            problems = []
            if not keys:
                problems.append("no clock-to-output arc")
            for corner in CORNERS:
                if set(views[corner]) != keys:
                    problems.append(f"{corner} has other arcs ({len(views[corner])} against {len(keys)} at SS)")
            order = [k for k in keys if k in views["fast"] and k in views["typical"]
                     and not views["fast"][k] < views["typical"][k] < views["slow"][k]]
            for key in sorted(order)[:5]:
                problems.append(f"{key[0]} {key[3]}: FF {views['fast'][key]} TT {views['typical'][key]}"
                                f" SS {views['slow'][key]} not in corner order")
            if len(order) > 5:
                problems.append(f"... {len(order)} arcs out of order")
            ratios = [views["fast"][k] / views["slow"][k] for k in keys
                      if k in views["fast"] and views["slow"][k] > 0]
            span = f"FF/SS {min(ratios):.2f} to {max(ratios):.2f}" if ratios else "no ratio"
            print(f"{revision} {level:<10} {len(keys):5d} arcs  {span}  "
                  f"{'ok' if not problems else 'FAIL'}")
            for problem in problems:
                print(f"    {problem}")
            failed |= bool(problems)
    print("timing views' corner order:", "FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
