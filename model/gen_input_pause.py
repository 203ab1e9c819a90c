"""Write the input pause cases in tests/cases (pages for tb/input_pause_tb.sv).

Run from the repository root: python3 -m model.gen_input_pause [--out DIR] [--check]
"""

import argparse
import random
import sys
from pathlib import Path

from model.casefiles import input_text, output_text
from model.decoder import ERR_BLOCK_HEADER, ERR_NONE, decode, output_beats
from model.pages import BlockOptions, HeaderOptions, encode_page, input_beats

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FILLER = 0xA5
SEED = 131


class CaseError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CaseError(message)


def width8_deltas(rng, count, low):
    """Deltas whose packed values span exactly 8 bits above the minimum low."""
    packed = [rng.randrange(256) for _ in range(count)]
    packed[rng.randrange(count)] = 0
    packed[rng.randrange(count)] = 128 + rng.randrange(128)
    return [low + value for value in packed]


def values_from(first, deltas, bits=32):
    mask = (1 << bits) - 1
    values = [first & mask]
    for delta in deltas:
        values.append((values[-1] + delta) & mask)
    return values


def page_blocks(rng):
    """INT32, N = 385: block 1 has no data and ends at byte 155, inside beat 4."""
    deltas = width8_deltas(rng, 128, -90) + [-7] * 128 + width8_deltas(rng, 128, 3)
    values = values_from(123456, deltas)
    wide = BlockOptions(min_delta_length=5, widths=(8, 8, 8, 8))
    blocks = [wide, BlockOptions(min_delta_length=5), wide]
    page = encode_page(values, False, blocks=blocks, header=HeaderOptions(lengths=(None, None, None, 5)))

    expect(page[:5] == bytes.fromhex("8001048103"), "page header fields")
    expect(page[15:19] == bytes([8] * 4), "block 0 widths")
    expect(page[152:156] == bytes(4), "block 1 widths")
    expect(page[147] & 0x80 and not page[151] & 0x80, "block 1 minimum delta length")
    expect(page[161:165] == bytes([8] * 4), "block 2 widths")
    expect(len(page) == 293, "page length")
    return page, False, ERR_NONE, 385


def page_tail(rng, trailer_bytes):
    """INT32, N = 33: one block at bytes 5 to 41, then trailer_bytes dropped bytes."""
    packed = [rng.randrange(256) for _ in range(32)]
    packed[3] = 0
    packed[17] = 0xC4
    page = bytes.fromhex("8001042106" "02" "08000000") + bytes(packed)
    expect(len(page) == 42, "block end")
    page += bytes(rng.randrange(256) for _ in range(trailer_bytes))
    return page, False, ERR_NONE, 33


def page_error(rng):
    """INT32, N = 300: block 1's first width byte (byte 140) is 40."""
    packed = [rng.randrange(256) for _ in range(128)]
    packed[0] = 0
    packed[9] = 0xFE
    page = bytes.fromhex("800104ac02" "14" "04" "08080808") + bytes(packed)
    expect(len(page) == 139, "block 0 end")
    page += bytes([0x05, 40, 8, 8, 8])
    page += bytes(rng.randrange(256) for _ in range(469 - len(page)))
    expect(page[140] == 40 and len(page) == 469, "block 1 header")
    return page, False, ERR_BLOCK_HEADER, 300


def page_cut(rng):
    """INT64, N = 385, ten-byte minimum deltas: block 1 starts at byte 148, byte 20 of beat 4."""
    deltas = width8_deltas(rng, 128, -3) + width8_deltas(rng, 128, -(1 << 40)) + width8_deltas(rng, 128, 11)
    values = values_from(37, deltas, bits=64)
    blocks = [BlockOptions(min_delta_length=10, widths=(8, 8, 8, 8))] * 3
    page = encode_page(values, True, blocks=blocks)

    expect(page[:6] == bytes.fromhex("80010481034a"), "page header fields")
    expect(page[14] & 0x80 and not page[15] & 0x80, "block 0 minimum delta length")
    expect(page[156] & 0x80 and not page[157] & 0x80, "block 1 minimum delta length")
    expect(page[158:162] == bytes([8] * 4), "block 1 widths")
    expect(page[300:304] == bytes([8] * 4), "block 2 widths")
    expect(len(page) == 432, "page length")
    return page, True, ERR_NONE, 385


def page_follow(rng, int64, count):
    bits = 64 if int64 else 32
    values = [rng.getrandbits(bits)]
    for _ in range(count - 1):
        values.append((values[-1] + rng.randrange(-5000, 5000)) & ((1 << bits) - 1))
    return encode_page(values, int64), int64, ERR_NONE, count


def check_outputs(page, int64, error, count):
    """Hold the model's beats to the result rules for the page's end."""
    result = decode(page, int64)
    expect(result.error == error, f"error {result.error}, meant {error}")
    beats = output_beats(result)
    if error == ERR_NONE:
        expect(len(result.values) == count, "value count")
        expect(len(beats) == (count + 7) // 8, "beat count")
        last_keep = (1 << (8 * (count % 8 or 8))) - 1
        expect(beats[-1][1:] == (last_keep, 1, 0), "last beat tkeep, tlast, tuser")
    else:
        good = (len(result.values) - 1) // 128
        expect(len(result.values) == 1 + 128 * good, "values before the fault")
        expect(beats[-1] == (0, 0, 1, 1), "error beat")
        expect(beats[-2][1:] == (0xFF, 0, 0), "carried value beat")
    for beat in beats[:-1]:
        expect(beat[2:] == (0, 0), "tlast or tuser before the page's last beat")
    return beats


def build_cases():
    rng = random.Random(SEED)
    cases = {
        "input_pause_blocks": [page_blocks(rng), page_follow(rng, True, 300)],
        "input_pause_tail": [page_tail(rng, 60), page_follow(rng, False, 200)],
        "input_pause_error": [page_error(rng), page_follow(rng, True, 129)],
    }
    plain = page_tail(rng, 0)
    trailed = (plain[0] + bytes(rng.randrange(256) for _ in range(3000)),) + plain[1:]
    cases["input_pause_latency"] = [plain, trailed, page_follow(rng, False, 1000)]
    cases["input_pause_cut"] = [page_cut(rng), page_follow(rng, False, 200)]

    files = {}
    for name, pages in cases.items():
        inputs = []
        outputs = []
        for number, (page, int64, error, count) in enumerate(pages):
            try:
                outputs += check_outputs(page, int64, error, count)
            except CaseError as problem:
                raise CaseError(f"{name} page {number}: {problem}") from None
            inputs += input_beats(page, int64, FILLER)
        files[f"{name}.pages.hex"] = input_text(inputs)
        files[f"{name}.expect.hex"] = output_text(outputs)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args(argv)
    try:
        files = build_cases()
    except CaseError as error:
        print(f"input pause cases: {error}", file=sys.stderr)
        return 1

    stale = 0
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
    for filename, text in files.items():
        path = args.out / filename
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path}: differs from model/gen_input_pause.py output", file=sys.stderr)
                stale += 1
        else:
            path.write_text(text)
            print(f"wrote {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
