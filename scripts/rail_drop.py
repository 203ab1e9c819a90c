#!/usr/bin/env python3
"""Static drop of each rail through the hierarchy: the top's plus the worst partition's, against 3%."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "scheat_dde"
PARTITIONS = ["dde_lane", "dde_front"]
NETS = ["VDD", "VSS"]
LIMIT_PCT = 3.0


class Fault(Exception):
    pass


def drops(report_path):
    """{net: percent} from the drop items of a sign-off report."""
    if not report_path.is_file():
        raise Fault(f"{report_path} is missing: the level's sign-off has not run")
    try:
        report = json.loads(report_path.read_text())
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Fault(f"{report_path}: no drop check in the report ({error})")
    found = {}
    for item in items:
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        value = re.match(r"^([0-9.]+) %", item.get("text", ""))
        if not match or not value:
            raise Fault(f"{report_path}: drop item not understood: {item}")
        found[match.group(1)] = float(value.group(1))
    missing = [net for net in NETS if net not in found]
    if missing:
        raise Fault(f"{report_path}: no drop for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="take this level's sign-off report.json instead of BUILD/LEVEL/signoff/report.json")
    arguments = parser.parse_args()

    paths = {level: pathlib.Path(arguments.build) / level / "signoff/report.json" for level in [TOP] + PARTITIONS}
    for setting in arguments.report:
        level, _, path = setting.partition("=")
        if level not in paths or not path:
            print(f"FAIL: --report {setting}: give LEVEL=PATH with one of {', '.join(paths)}")
            return 1
        paths[level] = pathlib.Path(path)

    try:
        figures = {level: drops(path) for level, path in paths.items()}
    except Fault as fault:
        print(f"FAIL: {fault}")
        return 1

    faults = []
    print(f"{'rail':<5} {'top %':>6} {'worst partition':<16} {'%':>6} {'sum %':>6} {'limit %':>7}")
    for net in NETS:
        worst = max(PARTITIONS, key=lambda level: figures[level][net])
        total = figures[TOP][net] + figures[worst][net]
        print(f"{net:<5} {figures[TOP][net]:>6.3f} {worst:<16} {figures[worst][net]:>6.3f} {total:>6.3f} {LIMIT_PCT:>7.1f}")
        if total > LIMIT_PCT:
            faults.append(f"{net}: {total:.3f}% through {worst}, over {LIMIT_PCT}%")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not faults:
        print("PASS: every rail within the limit through the hierarchy")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
