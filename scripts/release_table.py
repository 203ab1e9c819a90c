#!/usr/bin/env python3
"""Table of the sign-off verdicts of every revision, from the report.json of
make signoff's whole runs and of make release's --release runs.

Writes reStructuredText: one row per configuration with make signoff's
verdict and main figures, then the release verdict and the items that
failed there. With --release-bars, make signoff's own runs applied the
release bars (make signoff RELEASE_BARS=1), and one table holds their
verdicts and figures. Fails if a report is missing, has no verdict, or was
not run with the release bars where it should have been.
"""

import argparse
import json
import pathlib
import sys

CONFIGS = [
    ("dde_lane", "A0", "{build}/dde_lane/signoff"),
    ("dde_front", "A0", "{build}/dde_front/signoff"),
    ("scheat_dde", "A0", "{build}/scheat_dde/signoff"),
    ("dde_lane_b0", "B0", "{build}/b0/dde_lane/signoff"),
    ("dde_front_b0", "B0", "{build}/b0/dde_front/signoff"),
    ("scheat_dde_b0", "B0", "{build}/b0/scheat_dde/signoff"),
    ("dde_lane_c0", "C0", "{build}/c0/dde_lane/signoff"),
    ("dde_front_c0", "C0", "{build}/c0/dde_front/signoff"),
    ("scheat_dde_c0", "C0", "{build}/c0/scheat_dde/signoff"),
    ("dde_lane_d0", "D0", "{build}/d0/dde_lane/signoff"),
    ("dde_front_d0", "D0", "{build}/d0/dde_front/signoff"),
    ("scheat_dde_d0", "D0", "{build}/d0/scheat_dde/signoff"),
    ("scheat_dde_d1", "D1", "{build}/d1/scheat_dde/signoff"),
    ("dde_front_e0", "E0", "{build}/e0/dde_front/signoff"),
    ("scheat_dde_e0", "E0", "{build}/e0/scheat_dde/signoff"),
]


class ReportError(Exception):
    pass


def read(path):
    try:
        report = json.loads((path / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path / 'report.json'}: {error}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL", "PARTIAL"):
        raise ReportError(f"{path / 'report.json'}: no verdict")
    return report


def counts(report):
    passed = sum(1 for check in report["checks"].values() if check["status"] == "pass")
    failing = sorted(name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a"))
    return passed, failing


def figure(report, name, scale=1.0, form="{:+.1f}"):
    value = report["figures"].get(name)
    if value is None:
        raise ReportError(f"{report['name']}: no figure {name}")
    return form.format(value * scale)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="the build folder of make signoff and make release")
    parser.add_argument("--commit", required=True, help="the commit that the runs were made from")
    parser.add_argument("--out", help="write the table here as well as to stdout")
    parser.add_argument("--revisions", default="A0,B0,C0", help="comma-separated, of A0, B0, C0, D0, D1")
    parser.add_argument("--configs", help="comma-separated configurations, in place of --revisions, for example "
                                          "D1's top with the D0 partitions that it reads")
    parser.add_argument("--release-bars", action="store_true",
                        help="make signoff's runs applied the release bars; there is no make release")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    revisions = args.revisions.split(",")
    chosen = args.configs.split(",") if args.configs else None
    if chosen:
        unknown = sorted(set(chosen) - {name for name, _, _ in CONFIGS})
        if unknown:
            print(f"FAIL: unknown configurations {', '.join(unknown)}")
            return 1

    plain_rows, release_rows = [], []
    try:
        for name, revision, folder in CONFIGS:
            if (name not in chosen) if chosen else (revision not in revisions):
                continue
            plain = read(pathlib.Path(folder.format(build=build)))
            passed, failing = counts(plain)
            if args.release_bars:
                if not plain["release"]:
                    raise ReportError(f"{name}: make signoff's report was not run with --release")
                plain_rows.append([
                    name, revision, f"SIGNOFF {plain['verdict']}", str(passed), ", ".join(failing) or "none",
                    figure(plain, "setup_slack_ns", 1000) + " / " + figure(plain, "hold_slack_ns", 1000),
                    figure(plain, "power_mw", form="{:.1f}"),
                    figure(plain, "ir_drop_pct", form="{:.2f}%"),
                ])
                continue
            if plain["release"]:
                raise ReportError(f"{name}: make signoff's report is a release run")
            plain_rows.append([
                name, revision, f"SIGNOFF {plain['verdict']}", str(passed), ", ".join(failing) or "none",
                figure(plain, "setup_slack_ns", 1000) + " / " + figure(plain, "hold_slack_ns", 1000),
                figure(plain, "power_mw", form="{:.1f}"),
                figure(plain, "ir_drop_pct", form="{:.2f}%"),
            ])
            release = read(build / "release" / name)
            if not release["release"]:
                raise ReportError(f"{name}: the release report was not run with --release")
            passed, failing = counts(release)
            release_rows.append([name, revision, f"SIGNOFF {release['verdict']}", str(passed),
                                 ", ".join(failing) or "none"])
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    if args.release_bars:
        lines = [f".. Generated by scripts/{pathlib.Path(__file__).name} from the reports of commit {args.commit}'s",
                 "   make signoff RELEASE_BARS=1 run.", ""]
        lines += ["make signoff with the release bars (setup at SS and hold at FF in ps, func; power in mW;",
                  "the worse rail's drop):", ""]
        lines += table(["configuration", "revision", "verdict", "passed", "not passed", "setup / hold",
                        "power", "IR drop"], plain_rows)
        text = "\n".join(lines) + "\n"
        print(text, end="")
        if args.out:
            pathlib.Path(args.out).write_text(text)
        return 0

    lines = [f".. Generated by scripts/{pathlib.Path(__file__).name} from the reports of commit {args.commit}'s",
             "   make signoff and make release runs.", ""]
    lines += ["make signoff (setup at SS and hold at FF in ps, func; power in mW; the worse rail's drop):", ""]
    lines += table(["configuration", "revision", "verdict", "passed", "not passed", "setup / hold",
                    "power", "IR drop"], plain_rows)
    lines += ["", "make release (every configuration with --release):", ""]
    lines += table(["configuration", "revision", "verdict", "passed", "not passed"], release_rows)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        pathlib.Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
