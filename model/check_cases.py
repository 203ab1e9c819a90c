"""Check tests/cases against the decoder and the generator.

Run from the repository root: python3 -m model.check_cases [DIR]
"""

import argparse
import sys
from pathlib import Path

from model.casefiles import CaseFormatError, lanes_text, read_input, read_output
from model.decoder import decode, lane_view, output_beats
from model.gen_cases import CASES, CASES_DIR, LANE_CASES, CaseError, build


def _first_difference(got, expected):
    for index, (left, right) in enumerate(zip(got, expected)):
        if left != right:
            return index
    return min(len(got), len(expected))


def check_case(directory, name):
    problems = []
    pages_path = directory / f"{name}.pages.hex"
    expect_path = directory / f"{name}.expect.hex"
    for path in (pages_path, expect_path):
        if not path.exists():
            problems.append(f"{path}: missing")
    if problems:
        return problems

    # decoder against the expected beats
    try:
        pages = read_input(pages_path.read_text(), pages_path.name)
        expected = read_output(expect_path.read_text(), expect_path.name)
    except CaseFormatError as error:
        return [str(error)]
    got = []
    for data, int64, _ in pages:
        got += output_beats(decode(data, int64))
    if got != expected:
        beat = _first_difference(got, expected)
        problems.append(f"{expect_path}: differs from the decoder at beat {beat} "
                        f"({len(expected)} beats in the file, {len(got)} decoded)")

    # lane view
    lanes_path = directory / f"{name}.lanes.txt"
    if name in LANE_CASES or lanes_path.exists():
        if not lanes_path.exists():
            problems.append(f"{lanes_path}: missing")
        else:
            text = lanes_text([lane_view(data, int64) for data, int64, _ in pages])
            if lanes_path.read_text() != text:
                problems.append(f"{lanes_path}: differs from the decoder's lane view")

    # generator
    if name in CASES:
        try:
            files = build(name)
        except CaseError as error:
            return problems + [f"{name}: generator stopped: {error}"]
        for filename, text in files.items():
            path = directory / filename
            if path.exists() and path.read_text() != text:
                problems.append(f"{path}: differs from model/gen_cases.py output")
    return problems


def check(directory):
    directory = Path(directory)
    if not directory.is_dir():
        return [f"{directory}: no such directory"]
    names = set(CASES)
    names |= {path.name[:-len(".pages.hex")] for path in directory.glob("*.pages.hex")}
    problems = []
    for name in sorted(names):
        problems += check_case(directory, name)
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory", nargs="?", type=Path, default=CASES_DIR)
    args = parser.parse_args(argv)
    problems = check(args.directory)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS {len(CASES)} cases in {args.directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
