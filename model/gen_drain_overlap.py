"""Write the drain overlap case in tests/cases (pages for tb/drain_overlap_tb.sv).

Run from the repository root: python3 -m model.gen_drain_overlap [--out DIR] [--check]
"""

import argparse
import random
import sys
from pathlib import Path

from model.casefiles import input_text, output_text
from model.decoder import ERR_NONE, decode, lane_view, output_beats
from model.pages import BlockOptions, encode_page, input_beats

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE = "drain_overlap"
FILLER = 0xA5
SEED = 211
ROUNDS = 4


class CaseError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CaseError(message)


def values_from(first, deltas):
    values = [first & 0xFFFFFFFF]
    for delta in deltas:
        values.append((values[-1] + delta) & 0xFFFFFFFF)
    return values


def spread(rng, count, width):
    """Packed values that need exactly `width` bits, one of them zero."""
    packed = [rng.getrandbits(width) for _ in range(count)]
    packed[rng.randrange(count)] = 0
    packed[rng.randrange(count)] = (1 << (width - 1)) | rng.getrandbits(width - 1)
    return packed


def lane_shape(page):
    """(count, width) of every miniblock, block by block."""
    return [[(lane.count, lane.width) for lane in block] for block in lane_view(page, False).blocks]


def page_flat(rng):
    """INT32, N = 257: two blocks at width 0, which every lane unpacks at full rate."""
    values = values_from(rng.getrandbits(32), [rng.randrange(1, 1000)] * 256)
    page = encode_page(values, False)
    expect(lane_shape(page) == [[(32, 0)] * 4] * 2, "flat page miniblocks")
    return page, 257


def page_short_end(rng):
    """INT32, N = 414: three blocks at width 3, then 29 values that lane 0 alone holds."""
    deltas = []
    for _ in range(12):
        deltas += spread(rng, 32, 3)
    deltas += spread(rng, 29, 3)
    values = values_from(rng.getrandbits(32), [delta - 3 for delta in deltas])
    page = encode_page(values, False, blocks=lambda index: BlockOptions(widths=(3, 3, 3, 3)))
    shape = lane_shape(page)
    expect(shape[:3] == [[(32, 3)] * 4] * 3, "short-end page full blocks")
    expect(shape[3][0] == (29, 3) and all(count == 0 for count, _ in shape[3][1:]), "short-end page last block")
    return page, 414


def page_wide(rng):
    """INT32, N = 129: one block at width 32."""
    deltas = []
    for _ in range(4):
        deltas += spread(rng, 32, 32)
    values = values_from(rng.getrandbits(32), deltas)
    page = encode_page(values, False, blocks=lambda index: BlockOptions(widths=(32, 32, 32, 32)))
    expect(lane_shape(page) == [[(32, 32)] * 4], "wide page miniblocks")
    return page, 129


def build_case():
    rng = random.Random(SEED)
    inputs = []
    outputs = []
    for round_index in range(ROUNDS):
        for make in (page_flat, page_short_end, page_wide):
            try:
                page, count = make(rng)
                result = decode(page, False)
                expect(result.error == ERR_NONE, f"error {result.error}")
                expect(len(result.values) == count, "value count")
                beats = output_beats(result)
                expect(len(beats) == (count + 7) // 8, "beat count")
                expect(all(beat[2:] == (0, 0) for beat in beats[:-1]) and beats[-1][2:] == (1, 0),
                       "tlast or tuser")
            except CaseError as problem:
                raise CaseError(f"round {round_index} {make.__name__}: {problem}") from None
            inputs += input_beats(page, False, FILLER)
            outputs += beats
    return {f"{CASE}.pages.hex": input_text(inputs), f"{CASE}.expect.hex": output_text(outputs)}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args(argv)
    try:
        files = build_case()
    except CaseError as error:
        print(f"drain overlap case: {error}", file=sys.stderr)
        return 1

    stale = 0
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
    for filename, text in files.items():
        path = args.out / filename
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path}: differs from model/gen_drain_overlap.py output", file=sys.stderr)
                stale += 1
        else:
            path.write_text(text)
            print(f"wrote {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
