"""Tests of the reference decoder, the page builder and the case files."""

import random
import shutil
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import decoder
from model.casefiles import read_input
from model.check_cases import check
from model.decoder import ERR_PAGE_HEADER, beats, decode, lane_view, output_beats, signed64
from model.gen_cases import CASES_DIR
from model.pages import BlockOptions, HeaderOptions, encode_page, input_beats, varint_bytes

MASK64 = (1 << 64) - 1


def extend(value, int64):
    if int64:
        return value & MASK64
    value &= 0xFFFFFFFF
    return value | 0xFFFFFFFF00000000 if value >> 31 else value


# hand-worked pages

HAND_PAGES = [
    # 1, 2, 3, 4, 5: deltas all 1, so minimum delta 1 and every width 0
    (False, [1, 2, 3, 4, 5], "80 01 04 05 02 02 00 00 00 00"),
    # 7, 5, 6, 2: deltas -2, 1, -4, minimum -4 (zigzag 7), packed 2, 5, 0 at width 3
    (False, [7, 5, 6, 2], "80 01 04 04 0e 07 03 00 00 00 2a" + " 00" * 11),
    # INT64 -1, -3: zigzag 1 and minimum delta -2 (zigzag 3)
    (True, [-1, -3], "80 01 04 02 01 03 00 00 00 00"),
    # INT32 wrap: 0x7fffffff + 1 gives -2^31
    (False, [0x7FFFFFFF, -0x80000000], "80 01 04 02 fe ff ff ff 0f 02 00 00 00 00"),
    # INT64 wrap: 2^63 - 1 + 1 gives -2^63
    (True, [(1 << 63) - 1, -(1 << 63)], "80 01 04 02 fe ff ff ff ff ff ff ff ff 01 02 00 00 00 00"),
]


def hand_pages_decode():
    for int64, values, text in HAND_PAGES:
        result = decode(bytes.fromhex(text), int64)
        if result.error or result.values != [extend(value, int64) for value in values]:
            return False
    return True


@pytest.mark.parametrize("int64, values, text", HAND_PAGES)
def test_hand_page_bytes(int64, values, text):
    assert encode_page(values, int64) == bytes.fromhex(text)


def test_hand_pages_decode():
    assert hand_pages_decode()


def test_hand_page_beats():
    page = bytes.fromhex(HAND_PAGES[1][2])
    tdata = 7 | (5 << 64) | (6 << 128) | (2 << 192)
    assert beats(page, False) == [(tdata, (1 << 32) - 1, 1, 0)]
    page = bytes.fromhex(HAND_PAGES[2][2])
    tdata = MASK64 | ((MASK64 - 2) << 64)
    assert beats(page, True) == [(tdata, 0xFFFF, 1, 0)]


def test_off_by_one_count_is_caught(monkeypatch):
    monkeypatch.setattr(decoder, "miniblock_count",
                        lambda count, block, mini: min(32, max(0, count - 128 * block - 32 * mini)))
    assert not hand_pages_decode()


def test_unsigned_minimum_is_caught(monkeypatch):
    monkeypatch.setattr(decoder, "_unzigzag", lambda raw, bits: raw & ((1 << bits) - 1))
    assert not hand_pages_decode()


# round trips

def random_values(rng, int64, count):
    bits = 64 if int64 else 32
    style = rng.randrange(4)
    values = [rng.getrandbits(bits)]
    for _ in range(count - 1):
        if style == 0:
            step = rng.getrandbits(rng.randrange(1, bits + 1))
        elif style == 1:
            step = rng.randint(-50, 50)
        elif style == 2:
            step = rng.choice((1, 1, 1, 1 << (bits - 1), -1))
        else:
            step = rng.getrandbits(bits)
        values.append(values[-1] + step)
    return values


@pytest.mark.parametrize("int64", [False, True])
def test_round_trip(int64):
    rng = random.Random(11 if int64 else 12)
    for _ in range(60):
        count = rng.choice((0, 1, 2, 3, 31, 32, 33, 128, 129, 130, 300, 513))
        values = random_values(rng, int64, count)
        result = decode(encode_page(values, int64), int64)
        assert result.error == 0
        assert result.values == [extend(value, int64) for value in values]
        beats_expected = max(1, (count + 7) // 8)
        assert len(output_beats(result)) == beats_expected


@pytest.mark.parametrize("int64", [False, True])
def test_round_trip_with_choices(int64):
    rng = random.Random(21 if int64 else 22)
    bits = 64 if int64 else 32
    limit = 10 if int64 else 5
    for _ in range(40):
        count = rng.choice((2, 40, 130, 400))
        values = random_values(rng, int64, count)

        def options(block):
            return BlockOptions(
                min_delta_lower=rng.choice((0, 1, 1000)),
                widths=tuple(rng.choice((None, rng.randrange(bits + 1))) for _ in range(4)),
                width_bytes=(None, None, None, rng.getrandbits(8)) if block == (count - 2) // 128 else (None,) * 4,
                min_delta_length=limit,
                min_delta_high=rng.getrandbits(3),
                padding=rng.getrandbits(bits),
            )

        # The raw width byte goes on the last block's last miniblock, which is
        # empty for these counts, so it must be ignored.
        header = HeaderOptions(lengths=(5, 5, 5, limit),
                               first_value_high=rng.getrandbits(3))
        page = encode_page(values, int64, blocks=options, header=header, trailer=b"\x00\xff")
        result = decode(page, int64)
        assert result.error == 0
        assert result.values == [extend(value, int64) for value in values]


def test_forced_widths_and_lower_minimum():
    values = [0, 1, 2, 3, 4, 5] * 10
    page = encode_page(values, False, blocks=[BlockOptions(min_delta_lower=3, widths=(9, 20, None, None))])
    result = decode(page, False)
    assert result.blocks[0].widths == [9, 20, 0, 0]
    assert signed64(result.blocks[0].min_delta) == -5 - 3
    assert result.values == values


# value counts

@pytest.mark.parametrize("count", [0, 1, 2, 8, 9, 16, 17])
def test_value_counts(count):
    values = list(range(100, 100 + count))
    out = beats(encode_page(values, True), True)
    if count == 0:
        assert out == [(0, 0, 1, 0)]
        return
    assert len(out) == (count + 7) // 8
    assert [beat[2] for beat in out] == [0] * (len(out) - 1) + [1]
    assert all(beat[3] == 0 for beat in out)
    kept = count - 8 * (len(out) - 1)
    assert out[-1][1] == (1 << (8 * kept)) - 1
    assert out[0][0] & MASK64 == 100


def test_value_count_over_limit():
    values = [5, 6, 7]
    page = encode_page(values, False, header=HeaderOptions(value_count_high=3, lengths=(None, None, 5, None)))
    result = decode(page, False)
    assert result.error == ERR_PAGE_HEADER
    assert result.values == []


def test_zero_count_widths_ignored():
    # N = 40: miniblock 0 holds 32 deltas, miniblock 1 seven, 2 and 3 none
    values = list(range(40))
    page = encode_page(values, False, blocks=[BlockOptions(width_bytes=(None, None, 255, 33))])
    result = decode(page, False)
    assert result.error == 0
    assert result.blocks[0].widths[2:] == [0, 0]
    assert result.values == values


def test_partial_miniblock_padding_dropped():
    values = [3, 9, 4, 4, 100]
    page = encode_page(values, True, blocks=[BlockOptions(padding=(1 << 64) - 1)])
    assert decode(page, True).values == values


def test_trailing_bytes_dropped():
    page = encode_page([1, 2, 3], False, trailer=bytes(range(40)))
    result = decode(page, False)
    assert result.error == 0
    assert result.values == [1, 2, 3]


# non-canonical varints

def test_varint_padding():
    assert varint_bytes(0, 3) == bytes([0x80, 0x80, 0x00])
    assert varint_bytes(300, 4) == bytes([0xAC, 0x82, 0x80, 0x00])
    with pytest.raises(ValueError):
        varint_bytes(300, 1)


def test_varint_high_bits_dropped():
    # INT32 first value 2 + 2^32 is taken as 2, zigzag 1
    page = bytes.fromhex("80 01 04 01 82 80 80 80 10")
    assert decode(page, False).values == [1]
    # INT64 minimum delta with bits above 64 in its tenth byte
    page = encode_page([0, 5, 10], True, blocks=[BlockOptions(min_delta_length=10, min_delta_high=0x3F)])
    assert decode(page, True).values == [0, 5, 10]


# errors

def test_page_header_errors():
    values = list(range(300))
    cases = [
        HeaderOptions(block_size=200),
        HeaderOptions(miniblocks=8),
        HeaderOptions(block_size=128 + (1 << 32), lengths=(5, None, None, None)),
        HeaderOptions(lengths=(6, None, None, None)),
        HeaderOptions(lengths=(None, 6, None, None)),
        HeaderOptions(lengths=(None, None, 6, None)),
        HeaderOptions(lengths=(None, None, None, 6)),
    ]
    for header in cases:
        result = decode(encode_page(values, False, header=header), False)
        assert (result.error, result.values, result.count) == (1, [], 0)
    result = decode(encode_page(values, True, header=HeaderOptions(lengths=(None, None, None, 11))), True)
    assert result.error == 1
    result = decode(encode_page(values, True, header=HeaderOptions(lengths=(None, None, None, 10))), True)
    assert result.error == 0


def test_block_header_errors():
    values = random_values(random.Random(3), False, 600)
    cases = [
        (False, BlockOptions(width_bytes=(None, 33, None, None))),
        (True, BlockOptions(width_bytes=(None, None, 65, None))),
        (False, BlockOptions(width_bytes=(255, None, None, None))),
        (False, BlockOptions(min_delta_length=6)),
        (True, BlockOptions(min_delta_length=11)),
    ]
    for int64, bad in cases:
        page = encode_page(values, int64, blocks={2: bad})
        result = decode(page, int64)
        assert (result.error, result.good_blocks, len(result.values)) == (2, 2, 257)
    for int64, good in ((False, BlockOptions(widths=(32,) * 4, min_delta_length=5)),
                        (True, BlockOptions(widths=(64,) * 4, min_delta_length=10))):
        assert decode(encode_page(values, int64, blocks={2: good}), int64).error == 0


def test_truncation_at_every_byte():
    values = random_values(random.Random(4), True, 300)
    page = encode_page(values, True)
    full = decode(page, True)
    header_end = full.blocks[0].offset
    for cut in range(1, len(page)):
        result = decode(page[:cut], True)
        assert result.error == 3
        complete = sum(1 for block in full.blocks[1:] if block.offset <= cut)
        assert result.good_blocks == complete
        expected = 0 if cut < header_end else 1 + 128 * complete
        assert len(result.values) == expected


def test_fault_met_first_wins():
    values = list(range(0, 3000, 7))
    page = bytearray(encode_page(values, False))
    widths = decode(bytes(page), False).blocks[1].offset + 1
    page[widths] = 40
    assert decode(bytes(page[:widths + 2]), False).error == 2
    page = encode_page(values, False, header=HeaderOptions(block_size=200), truncate=3)
    assert decode(page, False).error == 1
    # the over-long byte is the page's last byte
    page = encode_page(values, False, header=HeaderOptions(lengths=(None, None, 6, None)))
    assert decode(page[:8], False).error == 1


def test_error_beats():
    values = list(range(500))
    page = encode_page(values, False, header=HeaderOptions(miniblocks=3))
    assert beats(page, False) == [(0, 0, 1, 1)]
    page = encode_page(values, False, blocks={0: BlockOptions(width_bytes=(99, None, None, None))})
    assert beats(page, False) == [(0, 0xFF, 0, 0), (0, 0, 1, 1)]
    page = encode_page(values, False, blocks={2: BlockOptions(width_bytes=(99, None, None, None))})
    out = beats(page, False)
    assert len(out) == 34
    assert out[32][1] == 0xFF and out[32][2:] == (0, 0)
    assert out[33] == (0, 0, 1, 1)


# lane view and input beats

def test_lane_view():
    values = list(range(0, 4000, 3))[:169]
    view = lane_view(encode_page(values, True, blocks={1: BlockOptions(width_bytes=(None, None, 7, 70))}), True)
    assert (view.count, view.first_value, view.error, view.good_blocks) == (169, 0, 0, 2)
    assert [[mini.count for mini in lanes] for lanes in view.blocks] == [[32] * 4, [32, 8, 0, 0]]
    assert [mini.width for mini in view.blocks[1]][2:] == [0, 0]
    assert [lanes[0].first for lanes in view.blocks] == [True, False]
    assert all(len(mini.data) == 4 * mini.width for lanes in view.blocks for mini in lanes)
    assert all(mini.min_delta == 3 for lanes in view.blocks for mini in lanes)

    bad = lane_view(encode_page(values, True, header=HeaderOptions(block_size=7)), True)
    assert (bad.count, bad.blocks, bad.error, bad.good_blocks) == (0, [], 1, 0)


def test_input_beats():
    page = bytes(range(70))
    out = input_beats(page, True, filler=0xA5)
    assert [beat[1:] for beat in out] == [((1 << 32) - 1, 0, 1), ((1 << 32) - 1, 0, 0), (0x3F, 1, 0)]
    assert out[2][0] >> 48 == int.from_bytes(b"\xa5" * 26, "little")
    assert input_beats(bytes(64), False)[-1][1:] == ((1 << 32) - 1, 1, 0)
    with pytest.raises(ValueError):
        input_beats(b"", False)


# case files

def test_cases_current():
    problems = check(CASES_DIR)
    assert problems == []


def test_cases_check_catches_stale_file(tmp_path):
    for path in CASES_DIR.glob("tiny.*"):
        shutil.copy(path, tmp_path)
    text = (tmp_path / "tiny.expect.hex").read_text().split("\n")
    text[5] = text[5][:-1] + ("1" if text[5][-1] == "0" else "0")
    (tmp_path / "tiny.expect.hex").write_text("\n".join(text))
    problems = check(tmp_path)
    assert any("tiny.expect.hex: differs from the decoder" in problem for problem in problems)


def test_case_pages_parse():
    pages = read_input((CASES_DIR / "counts.pages.hex").read_text())
    assert [len(decode(data, int64).values) for data, int64, _ in pages][:7] == [0, 0, 1, 1, 2, 129, 8193]
