"""Write the test cases in tests/cases from fixed seeds.

Run from the repository root: python3 -m model.gen_cases [--out DIR]
"""

import argparse
import random
import sys
from pathlib import Path

from model.casefiles import input_text, lanes_text, output_text
from model.decoder import decode, lane_view, output_beats
from model.pages import BlockOptions, HeaderOptions, encode_page, input_beats

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANE_CASES = ("workload", "headers", "counts", "errors", "multi")
FILLER = 0xA5


class CaseError(Exception):
    pass


class Page:
    """One page of a case, with the values it must decode to when known."""

    def __init__(self, data, int64, values=None, error=0, filler=0):
        self.data = data
        self.int64 = int64
        self.values = values
        self.error = error
        self.filler = filler


def random_min_delta(rng, int64):
    bits = 64 if int64 else 32
    magnitude = rng.randrange(bits - 1)
    return rng.randint(-(1 << magnitude), (1 << magnitude) - 1)


def block_count(count):
    return (count - 1 + 127) // 128 if count >= 2 else 0


def make_values(rng, int64, count, first, width_of, min_of):
    """Values whose blocks encode at exactly the widths asked.

    width_of(block, mini) and min_of(block) give each miniblock's width and
    each block's minimum delta. One delta of every nonzero width has its top
    bit set, and the block's first delta is the minimum itself where it can be.
    """
    bits = 64 if int64 else 32
    mask = (1 << bits) - 1
    if count == 0:
        return []
    values = [first & mask]
    for block in range(block_count(count)):
        counts = [min(32, max(0, count - 1 - 128 * block - 32 * mini)) for mini in range(4)]
        widths = [width_of(block, mini) if counts[mini] else 0 for mini in range(4)]

        # Clamp the minimum so that no delta wraps, or the encoder would pick
        # another minimum and wider miniblocks.
        highest = max(widths)
        min_delta = min(min_of(block), (1 << (bits - 1)) - (1 << highest))

        packed = []
        tops = set()
        for mini in range(4):
            base = len(packed)
            width = widths[mini]
            packed += [rng.getrandbits(width) if width else 0 for _ in range(counts[mini])]
            if width and counts[mini]:
                choices = [index for index in range(base, base + counts[mini]) if index] or [base]
                top = rng.choice(choices)
                packed[top] |= 1 << (width - 1)
                tops.add(top)
        if 0 not in tops:
            packed[0] = 0

        for slot in packed:
            values.append((values[-1] + min_delta + slot) & mask)
    return values


def good_page(rng, int64, count, width_of, first=None, min_of=None, blocks=None,
              header=None, trailer=b"", filler=0):
    bits = 64 if int64 else 32
    if first is None:
        first = rng.getrandbits(bits)
    if min_of is None:
        min_of = lambda block: random_min_delta(rng, int64)
    values = make_values(rng, int64, count, first, width_of, min_of)
    if blocks is None:
        blocks = lambda block: BlockOptions(widths=tuple(width_of(block, mini) for mini in range(4)))
    data = encode_page(values, int64, blocks=blocks, header=header, trailer=trailer)

    for index, block in enumerate(decode(data, int64).blocks):
        for mini in range(4):
            if block.counts[mini] and block.widths[mini] != width_of(index, mini):
                raise CaseError(f"block {index} miniblock {mini}: width {block.widths[mini]}"
                                f" where {width_of(index, mini)} was asked")
    return Page(data, int64, values=values, filler=filler)


def uniform_widths(rng, low, high):
    table = {}

    def width_of(block, mini):
        if (block, mini) not in table:
            table[(block, mini)] = rng.randint(low, high)
        return table[(block, mini)]

    return width_of


def fixed_width(width):
    return lambda block, mini: width


# cases

def case_workload(rng):
    pages = []
    for index in range(4):
        int64 = index % 2 == 1
        pages.append(good_page(rng, int64, 64 * 128 + 1, uniform_widths(rng, 0, 32)))
    return pages


def case_w32(rng):
    return [good_page(rng, int64, 64 * 128 + 1, fixed_width(32)) for int64 in (False, True)]


def case_wide(rng):
    return [good_page(rng, True, 32 * 128 + 1, uniform_widths(rng, 33, 64)) for _ in range(2)]


def offsets_covered(pages):
    offsets = set()
    for page in pages:
        offsets |= {block.offset % 32 for block in decode(page.data, page.int64).blocks}
    return len(offsets) == 32


def case_headers(rng):
    pages = []
    for width in range(9):
        # INT32 with one-byte minimum deltas: the block length 5 + 16 w is odd,
        # so 32 blocks start at every byte of a beat
        page = good_page(rng, False, 32 * 128 + 1, fixed_width(width),
                         min_of=lambda block: rng.randint(-64, 63))
        if not offsets_covered([page]):
            raise CaseError(f"headers: INT32 width {width} misses a byte offset")
        pages.append(page)

        # INT64 with ten-byte minimum deltas: the block length is even, so we
        # send two pages whose headers differ in length by one byte
        pair = []
        for first_length in (9, 10):

            def long_min(block):
                if block % 2:
                    return -(1 << 62) - 1 - rng.getrandbits(40)
                return rng.randint(-1000, 1000)

            pair.append(good_page(
                rng, True, 16 * 128 + 1, fixed_width(width), first=rng.getrandbits(62),
                min_of=long_min,
                header=HeaderOptions(lengths=(None, None, None, first_length)),
                blocks=lambda block, width=width: BlockOptions(widths=(width,) * 4, min_delta_length=10),
            ))
        if not offsets_covered(pair):
            raise CaseError(f"headers: INT64 width {width} misses a byte offset")
        pages += pair

    # throughput at widths 28 to 32
    for width in range(28, 33):
        pages.append(good_page(rng, False, 16 * 128 + 1, fixed_width(width)))
    return pages


def case_counts(rng):
    pages = []
    for count, int64 in ((0, False), (0, True), (1, True), (1, False), (2, False),
                         (129, True), (8193, False)):
        pages.append(good_page(rng, int64, count, uniform_widths(rng, 0, 32 if not int64 else 64)))

    # page of no values with bytes after its header
    pages.append(good_page(rng, True, 0, fixed_width(0), trailer=bytes([0x81, 0x01, 0xFF])))

    # partial last blocks: empty miniblocks carry width bytes, some over the limit
    widths32 = uniform_widths(rng, 1, 32)
    pages.append(good_page(
        rng, False, 1 + 128 + 40, widths32,
        blocks=lambda block: BlockOptions(
            widths=tuple(widths32(block, mini) for mini in range(4)),
            width_bytes=(None, None, 200, 7) if block == 1 else (None,) * 4,
            padding=(1 << 40) - 1),
    ))
    widths64 = uniform_widths(rng, 1, 64)
    pages.append(good_page(
        rng, True, 1 + 256 + 5, widths64,
        blocks=lambda block: BlockOptions(
            widths=tuple(widths64(block, mini) for mini in range(4)),
            width_bytes=(None, 65, 255, 3) if block == 2 else (None,) * 4,
            padding=(1 << 64) - 1),
    ))

    # back-to-back pages of 1 mod 8 values
    for count, int64 in ((9, False), (129, True), (8193, False), (17, True)):
        pages.append(good_page(rng, int64, count, uniform_widths(rng, 0, 32)))
    return pages


def fault_page(rng, int64, count, error, **options):
    bits = 64 if int64 else 32
    width_of = uniform_widths(rng, 1, bits)
    values = make_values(rng, int64, count, rng.getrandbits(bits), width_of,
                         lambda block: random_min_delta(rng, int64))
    blocks = options.pop("blocks", None)
    if blocks is None:
        blocks = lambda block: BlockOptions(widths=tuple(width_of(block, mini) for mini in range(4)))
    data = encode_page(values, int64, blocks=blocks, **options)
    return Page(data, int64, error=error, filler=FILLER)


def block_start(page, int64, block):
    return decode(page, int64).blocks[block].offset


def varint_end(page, position):
    while page[position] & 0x80:
        position += 1
    return position + 1


def case_errors(rng):
    faults = []

    # truncated in the page header
    faults.append(fault_page(rng, False, 300, 3, truncate=3))
    faults.append(fault_page(rng, True, 300, 3, truncate=7,
                             header=HeaderOptions(lengths=(None, None, None, 10))))

    # truncated at the end of the page header, so only the first value goes out
    probe = fault_page(rng, True, 300, 3)
    faults.append(Page(probe.data[:block_start(probe.data, True, 0)], True, error=3, filler=FILLER))

    # truncated in a block header (minimum delta, then width bytes)
    probe = fault_page(rng, True, 1000, 3, blocks=lambda block: BlockOptions(min_delta_length=10))
    start = block_start(probe.data, True, 2)
    faults.append(Page(probe.data[:start + 3], True, error=3, filler=FILLER))
    probe = fault_page(rng, False, 1000, 3)
    widths = varint_end(probe.data, block_start(probe.data, False, 5))
    faults.append(Page(probe.data[:widths + 2], False, error=3, filler=FILLER))

    # truncated in miniblock data: an INT64 page of 1,000 values ends 100 bytes into block 3
    probe = fault_page(rng, True, 1000, 3)
    start = block_start(probe.data, True, 3)
    faults.append(Page(probe.data[:start + 100], True, error=3, filler=FILLER))

    # truncated one byte before the last block ends
    probe = fault_page(rng, False, 500, 3)
    faults.append(Page(probe.data[:-1], False, error=3, filler=FILLER))

    # widths over the limit
    over32 = lambda block: BlockOptions(width_bytes=(None, 33, None, None) if block == 2 else (None,) * 4)
    faults.append(fault_page(rng, False, 1000, 2, blocks=over32))
    over64 = lambda block: BlockOptions(width_bytes=(None, None, None, 65) if block == 1 else (None,) * 4)
    faults.append(fault_page(rng, True, 1000, 2, blocks=over64))
    first255 = lambda block: BlockOptions(width_bytes=(255, None, None, None))
    faults.append(fault_page(rng, False, 200, 2, blocks=first255))

    # a bad width byte is met before the truncation that follows it
    probe = fault_page(rng, False, 400, 2)
    widths = varint_end(probe.data, block_start(probe.data, False, 1))
    data = bytearray(probe.data[:widths + 2])
    data[widths] = 40
    faults.append(Page(bytes(data), False, error=2, filler=FILLER))

    # over-long varints
    faults.append(fault_page(rng, True, 1000, 2, blocks=lambda block: BlockOptions(
        min_delta_length=11 if block == 3 else None)))
    faults.append(fault_page(rng, False, 1000, 2, blocks=lambda block: BlockOptions(
        min_delta_length=6 if block == 0 else None)))
    faults.append(fault_page(rng, True, 100, 1, header=HeaderOptions(lengths=(None, None, None, 11))))
    faults.append(fault_page(rng, False, 100, 1, header=HeaderOptions(lengths=(None, None, 6, None))))
    faults.append(fault_page(rng, False, 100, 1, header=HeaderOptions(lengths=(6, None, None, None))))

    # page header values
    faults.append(fault_page(rng, False, 1000, 1, header=HeaderOptions(block_size=200)))
    faults.append(fault_page(rng, True, 1000, 1, header=HeaderOptions(miniblocks=8)))
    faults.append(fault_page(rng, True, 1000, 1, header=HeaderOptions(block_size=200), truncate=4))
    faults.append(fault_page(rng, False, 1000, 1, header=HeaderOptions(value_count=2**31)))

    pages = []
    for fault in faults:
        pages.append(fault)
        int64 = rng.random() < 0.5
        count = rng.choice((1, 2, 129, 300, 1000))
        pages.append(good_page(rng, int64, count, uniform_widths(rng, 0, 64 if int64 else 32),
                               filler=FILLER))
    return pages


def case_multi(rng):
    counts = [0, 3000, 1, 2, 130, 257, 1500, 33, 2048, 2999, 640, 1000]
    pages = []
    for index, count in enumerate(counts):
        int64 = index % 3 != 0
        bits = 64 if int64 else 32
        width_of = uniform_widths(rng, 0, bits)

        def options(block, width_of=width_of, bits=bits):
            return BlockOptions(
                widths=tuple(width_of(block, mini) for mini in range(4)),
                min_delta_length=rng.choice((None, None, 5 if bits == 32 else 10)),
                min_delta_high=rng.choice((0, 0, 5)),
                padding=rng.getrandbits(bits),
            )

        trailer = bytes(rng.getrandbits(8) for _ in range(rng.choice((0, 0, 3, 40))))
        header = HeaderOptions(lengths=(rng.choice((None, 3)), None, rng.choice((None, 5)), None))
        pages.append(good_page(rng, int64, count, width_of, blocks=options, header=header,
                               trailer=trailer, filler=FILLER))
    return pages


def case_tiny(rng):
    pages = []
    for _ in range(600):
        int64 = rng.random() < 0.5
        bits = 64 if int64 else 32
        first = rng.getrandbits(rng.randint(1, bits))
        limit = 10 if int64 else 5
        length = rng.choice((None, None, limit))
        high = rng.getrandbits(3) if length == limit else 0
        trailer = bytes(rng.getrandbits(8) for _ in range(rng.choice((0, 0, 0, 1, 30))))
        header = HeaderOptions(lengths=(None, None, None, length), first_value_high=high)
        data = encode_page([first], int64, header=header, trailer=trailer)
        pages.append(Page(data, int64, values=[first]))
    return pages


def case_short32(rng):
    pages = []
    for _ in range(40):
        int64 = rng.random() < 0.5
        pages.append(good_page(rng, int64, 32, uniform_widths(rng, 0, 64 if int64 else 32)))
    return pages


def mixed_widths(rng, bits, last):
    """Widths across the type's range, and 1 to 3 in the last block.

    The last block's minimum delta must fit a one-byte varint whatever delta
    lands in its first slot, so its widths stay small. The other blocks stay
    below the type's width so that their small minimum deltas are kept.
    """
    wide = uniform_widths(rng, 1, bits - 2)
    narrow = uniform_widths(rng, 1, 3)
    return lambda block, mini: narrow(block, mini) if block == last else wide(block, mini)


def partial_page(rng, int64, mini, count, length, width_bytes, error):
    """A page whose last block ends with count values in miniblock mini.

    width_bytes replaces the last block's width bytes, and length is the
    varint length of its minimum delta.
    """
    bits = 64 if int64 else 32
    blocks = rng.choice((0, 0, 1))
    total = 1 + 128 * blocks + 32 * mini + count
    width_of = mixed_widths(rng, bits, blocks)

    def options(block):
        widths = tuple(width_of(block, index) for index in range(4))
        if block != blocks:
            return BlockOptions(widths=widths)
        return BlockOptions(widths=widths, width_bytes=width_bytes, min_delta_length=length,
                            padding=(1 << bits) - 1)

    header = HeaderOptions(lengths=(rng.choice((None, 3)), None, rng.choice((None, 4)), None))
    if error:
        values = make_values(rng, int64, total, rng.getrandbits(bits), width_of,
                             lambda block: rng.randint(-60, 60))
        return Page(encode_page(values, int64, blocks=options, header=header), int64, error=error,
                    filler=FILLER)
    return good_page(rng, int64, total, width_of, blocks=options, min_of=lambda block: rng.randint(-60, 60),
                     header=header, filler=FILLER)


def case_partial(rng):
    pages = []

    # The width check runs once for each varint length of the minimum delta
    # and each miniblock, so every pair gets an over-limit width on a
    # miniblock of 16 values and one of 2, each followed by a good page that
    # ends with as many values in the miniblock before and whose empty
    # miniblocks carry nonzero width bytes, some over the limit.
    for int64 in (False, True):
        bits = 64 if int64 else 32
        for length in range(1, (10 if int64 else 5) + 1):
            for mini in range(4):
                for count in (16, 2):
                    bad = rng.choice((bits + 1, 100, 127, 255))
                    width_bytes = [None] * 4
                    width_bytes[mini] = bad
                    pages.append(partial_page(rng, int64, mini, count, length, tuple(width_bytes), 2))

                    # the miniblock after the last values is empty
                    last = mini - 1 if mini else 0
                    empty = [None] * 4
                    for index in range(last + 1, 4):
                        empty[index] = 7 if index == mini or count == 2 else rng.choice((bits + 1, 255))
                    pages.append(partial_page(rng, int64, last, count, length, tuple(empty), 0))

            # 31 values over the limit, then 2 good ones, in the last miniblock
            pages.append(partial_page(rng, int64, 3, 31, length, (None, None, None, bits + 1), 2))
            pages.append(partial_page(rng, int64, 3, 2, length, (None,) * 4, 0))
    return pages


def case_header_end(rng):
    pages = []

    # one-value pages whose header ends at each byte from 4 to 24 of the beat
    # that carries tlast
    for int64 in (False, True):
        limit = 10 if int64 else 5
        for size in range(5, 16 + limit):
            spare = size - 5
            lengths = [2, 1, 1, 1]
            for field in (3, 0, 1, 2):
                room = (limit if field == 3 else 5) - lengths[field]
                step = min(room, spare)
                lengths[field] += step
                spare -= step
            if spare:
                continue
            first = rng.getrandbits(6)
            header = HeaderOptions(lengths=tuple(lengths))
            pages.append(Page(encode_page([first], int64, header=header), int64, values=[first]))

            # no values, and two values cut off at the end of the header
            pages.append(Page(encode_page([], int64, header=header), int64, values=[]))
            values = [first, rng.getrandbits(6)]
            data = encode_page(values, int64, header=header)
            pages.append(Page(data[:size], int64, error=3, filler=FILLER))
    return pages


def case_w64(rng):
    pages = [good_page(rng, True, 24 * 128 + 1, uniform_widths(rng, 57, 64))]
    pages.append(good_page(rng, True, 24 * 128 + 1, fixed_width(64)))
    pages.append(good_page(rng, True, 24 * 128 + 1, uniform_widths(rng, 57, 64)))
    return pages


def case_w64_input(rng):
    # INT64 at width 64 is the one case where the input bus, not the lanes,
    # sets the pace, so every input cycle lost in the front end shows
    return [good_page(rng, True, 24 * 128 + 1, fixed_width(64)) for _ in range(2)]


def case_six_blocks(rng):
    # Six blocks fill every lane's total and base credits, so a page is held
    # whole in the lanes while the output is stalled
    pages = []
    for index in range(4):
        int64 = index % 2 == 1
        pages.append(good_page(rng, int64, 6 * 128 + 1, uniform_widths(rng, 0, 64 if int64 else 32)))
    return pages


def case_flat_blocks(rng):
    # A sequential-ID column: every delta is 1, so no block carries data, and
    # the page's block headers alone are longer than the 16 KB staging window
    return [good_page(rng, False, 3400 * 128 + 1, fixed_width(0), min_of=lambda block: 1)]


def case_trailers(rng):
    pages = []
    for _ in range(60):
        int64 = rng.random() < 0.5
        bits = 64 if int64 else 32
        count = rng.choice((1, 2, 33, 129, 130, 257, 600, 1000))
        trailer = bytes(rng.getrandbits(8) for _ in range(rng.choice((1, 2, 5, 13, 31, 32, 33, 64, 100))))
        pages.append(good_page(rng, int64, count, uniform_widths(rng, 0, bits), trailer=trailer,
                               filler=FILLER))
    return pages


CASES = {
    "workload": (case_workload, 101),
    "w32": (case_w32, 102),
    "wide": (case_wide, 103),
    "headers": (case_headers, 104),
    "counts": (case_counts, 105),
    "errors": (case_errors, 106),
    "multi": (case_multi, 107),
    "tiny": (case_tiny, 108),
    "short32": (case_short32, 109),
    "partial": (case_partial, 110),
    "header_end": (case_header_end, 111),
    "trailers": (case_trailers, 112),
    "w64": (case_w64, 113),
    "w64_input": (case_w64_input, 114),
    "six_blocks": (case_six_blocks, 115),
    "flat_blocks": (case_flat_blocks, 116),
}


def sign_extend(value, int64):
    value &= (1 << 64) - 1 if int64 else 0xFFFFFFFF
    if not int64 and value >> 31:
        value |= 0xFFFFFFFF00000000
    return value


def verify(name, pages):
    """Stop if a page does not decode to what its builder meant."""
    for number, page in enumerate(pages):
        result = decode(page.data, page.int64)
        where = f"{name} page {number}"
        if result.error != page.error:
            raise CaseError(f"{where}: error {result.error}, meant {page.error}")
        if page.values is not None:
            expected = [sign_extend(value, page.int64) for value in page.values]
            if result.values != expected:
                raise CaseError(f"{where}: values differ from the builder's")


def build(name):
    generator, seed = CASES[name]
    pages = generator(random.Random(seed))
    verify(name, pages)
    inputs = []
    outputs = []
    for page in pages:
        inputs += input_beats(page.data, page.int64, page.filler)
        outputs += output_beats(decode(page.data, page.int64))
    files = {
        f"{name}.pages.hex": input_text(inputs),
        f"{name}.expect.hex": output_text(outputs),
    }
    if name in LANE_CASES:
        views = [lane_view(page.data, page.int64) for page in pages]
        files[f"{name}.lanes.txt"] = lanes_text(views)
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        try:
            files = build(name)
        except CaseError as error:
            print(f"{name}: {error}", file=sys.stderr)
            return 1
        for filename, text in files.items():
            (args.out / filename).write_text(text)
            print(f"wrote {args.out / filename}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
