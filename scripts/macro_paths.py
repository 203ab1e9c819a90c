#!/usr/bin/env python3
"""Which of sign-off's worst paths start or end at a macro pin.

Reads the setup and hold path reports of each level's sign-off run (every
mode and corner) and writes a reStructuredText table, so that a revision's
record can say which worst paths rest on the memories' typical-only timing
model or on a partition's timing view.
"""

import argparse
import re
import sys
from pathlib import Path

MEMORIES = {"fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256"}
PARTITIONS = {"dde_lane", "dde_front"}
LEVELS = ["dde_lane", "dde_front", "scheat_dde"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]

PIN_LINE = re.compile(r"^\s.*?[\^v] (\S+) \((\S+)\)\s*$")


def split_paths(text):
    paths = []
    for chunk in re.split(r"\n(?=Startpoint: )", text):
        if chunk.startswith("Startpoint: "):
            paths.append(chunk)
    return paths


def master_of(name, lines):
    """The cell master of the path's pin on instance or port NAME."""
    for line in lines:
        match = PIN_LINE.match(line)
        if not match:
            continue
        pin, master = match.groups()
        if pin == name or pin.startswith(name + "/"):
            return master
    return None


def classify(master):
    if master in MEMORIES:
        return "memory"
    if master in PARTITIONS:
        return "partition"
    if master in ("in", "out"):
        return "port"
    return "register"


def read_path(chunk, report):
    start = re.search(r"^Startpoint: (\S+)", chunk, re.M)
    end = re.search(r"^Endpoint: (\S+)", chunk, re.M)
    slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", chunk, re.M)
    if not (start and end and slack):
        sys.exit(f"{report}: a path without start, end or slack")
    lines = chunk.splitlines()
    start_master = master_of(start.group(1), lines)
    end_master = master_of(end.group(1), lines)
    if start_master is None or end_master is None:
        sys.exit(f"{report}: no pin line for {start.group(1)} or {end.group(1)}")
    return {
        "start": start.group(1),
        "end": end.group(1),
        "slack_ps": float(slack.group(1)) * 1000.0,
        "start_kind": classify(start_master),
        "end_kind": classify(end_master),
        "start_master": start_master,
        "end_master": end_master,
    }


def read_run(folder):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = folder / "timing" / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"missing report {report}")
                paths = [read_path(chunk, report) for chunk in split_paths(report.read_text())]
                if not paths:
                    sys.exit(f"{report}: no path")
                rows.append((mode, corner, check, paths))
    return rows


def describe(path, side):
    kind = path[f"{side}_kind"]
    name = path[side]
    return f"``{name}`` ({path[side + '_master']})" if kind in ("memory", "partition") else None


def table(revision, runs):
    out = []
    header = ["level", "mode", "corner", "check", "paths", "worst (ps)", "at a memory pin", "at a partition pin"]
    body = []
    notes = []
    for level, rows in runs:
        for mode, corner, check, paths in rows:
            memory = [p for p in paths if "memory" in (p["start_kind"], p["end_kind"])]
            partition = [p for p in paths if "partition" in (p["start_kind"], p["end_kind"])]
            body.append([level, mode, corner, check, str(len(paths)),
                         f"{min(p['slack_ps'] for p in paths):+.1f}", str(len(memory)), str(len(partition))])
            for p in memory + partition:
                where = [d for d in (describe(p, "start"), describe(p, "end")) if d]
                notes.append(f"- {level} {mode} {corner} {check}, {p['slack_ps']:+.1f} ps: "
                             f"``{p['start']}`` to ``{p['end']}``, at " + " and ".join(where))
    widths = [max(len(r[i]) for r in body + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out.append(rule)
    out.append(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    out.append(rule)
    for row in body:
        out.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    out.append("")
    if notes:
        out.append(f"The {revision} paths that start or end at a macro pin:")
        out.append("")
        out.extend(notes)
    else:
        out.append(f"No {revision} path in these reports starts or ends at a macro pin.")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("REVISION", "LEVEL", "FOLDER"), required=True,
                        help="a sign-off run folder of one level")
    parser.add_argument("--source", required=True, help="the runs' name, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    revisions = {}
    for revision, level, folder in args.run:
        if level not in LEVELS:
            sys.exit(f"unknown level {level}")
        revisions.setdefault(revision, []).append((level, read_run(Path(folder))))

    lines = [f".. Generated by scripts/macro_paths.py from the sign-off path reports of {args.source}.", ""]
    for revision, runs in revisions.items():
        lines.extend(table(revision, runs))
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
