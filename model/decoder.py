"""Reference decoder for DELTA_BINARY_PACKED pages as the block reads them.

We parse a page byte by byte in the same order as the prescan and stop at the
first fault, so the error code is that of the fault met first in byte order.
The decoder keeps its own varint, zigzag and unpacking code, apart from the
page builder, so that a round trip tests both.
"""

from dataclasses import dataclass, field

ERR_NONE = 0
ERR_PAGE_HEADER = 1
ERR_BLOCK_HEADER = 2
ERR_TRUNCATED = 3

BLOCK_VALUES = 128
MINIBLOCKS = 4
MINIBLOCK_VALUES = 32
HEADER_VARINT_BYTES = 5
# a page value count is a signed 32-bit integer
MAX_VALUE_COUNT = 2**31 - 1
OUTPUT_VALUES = 8
MASK64 = (1 << 64) - 1


class _Fault(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


@dataclass
class DecodedBlock:
    """One block that passed its checks, widths already zero past the count."""

    offset: int
    min_delta: int
    widths: list
    counts: list
    data: list


@dataclass
class DecodeResult:
    """Outcome of one page.

    Values and the first value are 64-bit two's complement patterns held as
    unsigned ints (INT32 sign-extended). count is N, or 0 when the page header
    failed.
    """

    int64: bool
    values: list = field(default_factory=list)
    error: int = ERR_NONE
    header_ok: bool = False
    count: int = 0
    first_value: int = 0
    blocks: list = field(default_factory=list)

    @property
    def good_blocks(self):
        return len(self.blocks)


@dataclass
class LaneMiniblock:
    min_delta: int
    width: int
    count: int
    first: bool
    data: bytes


@dataclass
class LaneView:
    """What the front end delivers for one page: start event, blocks, end event."""

    int64: bool
    first_value: int
    count: int
    blocks: list
    error: int
    good_blocks: int


def miniblock_count(count, block, mini):
    return min(MINIBLOCK_VALUES, max(0, count - 1 - BLOCK_VALUES * block - MINIBLOCK_VALUES * mini))


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def _extend(value, bits):
    value &= (1 << bits) - 1
    if bits < 64 and value >> (bits - 1):
        value |= MASK64 ^ ((1 << bits) - 1)
    return value


def _unzigzag(raw, bits):
    raw &= (1 << bits) - 1
    value = (raw >> 1) ^ (-(raw & 1) & ((1 << bits) - 1))
    return _extend(value, bits)


def _varint(page, position, limit, code):
    # A varint whose last allowed byte still has its continuation bit set is
    # over-long at that byte, even when the page ends right after it.
    value = 0
    for index in range(limit):
        if position + index >= len(page):
            raise _Fault(ERR_TRUNCATED)
        byte = page[position + index]
        value |= (byte & 0x7F) << (7 * index)
        if not byte & 0x80:
            return value, position + index + 1
    raise _Fault(code)


def _unpack(data, width, count):
    word = int.from_bytes(data, "little")
    mask = (1 << width) - 1
    return [(word >> (index * width)) & mask for index in range(count)]


def decode(page, int64):
    page = bytes(page)
    bits = 64 if int64 else 32
    type_mask = (1 << bits) - 1
    zigzag_limit = 10 if int64 else 5
    result = DecodeResult(int64=bool(int64))

    try:
        # page header
        position = 0
        block_size, position = _varint(page, position, HEADER_VARINT_BYTES, ERR_PAGE_HEADER)
        if block_size != BLOCK_VALUES:
            raise _Fault(ERR_PAGE_HEADER)
        miniblocks, position = _varint(page, position, HEADER_VARINT_BYTES, ERR_PAGE_HEADER)
        if miniblocks != MINIBLOCKS:
            raise _Fault(ERR_PAGE_HEADER)
        count, position = _varint(page, position, HEADER_VARINT_BYTES, ERR_PAGE_HEADER)
        if count > MAX_VALUE_COUNT:
            raise _Fault(ERR_PAGE_HEADER)
        raw, position = _varint(page, position, zigzag_limit, ERR_PAGE_HEADER)
        first = _unzigzag(raw, bits)

        # The first value belongs to the page header, so a fault up to here
        # sends no value at all and a start event with a count of 0.
        result.header_ok = True
        result.count = count
        result.first_value = first
        if count >= 1:
            result.values.append(first)
        current = first & type_mask
        blocks = (count - 1 + BLOCK_VALUES - 1) // BLOCK_VALUES if count >= 2 else 0

        for block in range(blocks):
            # block header
            offset = position
            raw, position = _varint(page, position, zigzag_limit, ERR_BLOCK_HEADER)
            min_delta = _unzigzag(raw, bits)
            widths = []
            counts = []
            for mini in range(MINIBLOCKS):
                if position >= len(page):
                    raise _Fault(ERR_TRUNCATED)
                width = page[position]
                position += 1
                deltas = miniblock_count(count, block, mini)
                if deltas and width > bits:
                    raise _Fault(ERR_BLOCK_HEADER)
                widths.append(width if deltas else 0)
                counts.append(deltas)

            # miniblock data
            size = sum(4 * width for width in widths)
            if position + size > len(page):
                raise _Fault(ERR_TRUNCATED)
            data = []
            values = []
            for width, deltas in zip(widths, counts):
                chunk = page[position:position + 4 * width]
                position += 4 * width
                data.append(chunk)
                for packed in _unpack(chunk, width, deltas):
                    current = (current + min_delta + packed) & type_mask
                    values.append(_extend(current, bits))

            result.blocks.append(DecodedBlock(offset, min_delta, widths, counts, data))
            result.values.extend(values)
    except _Fault as fault:
        result.error = fault.code

    return result


def output_beats(result):
    """Output beats (tdata, tkeep, tlast, tuser) of a decoded page."""
    out = []
    values = result.values
    for start in range(0, len(values), OUTPUT_VALUES):
        group = values[start:start + OUTPUT_VALUES]
        tdata = 0
        for slot, value in enumerate(group):
            tdata |= (value & MASK64) << (64 * slot)
        tkeep = (1 << (8 * len(group))) - 1
        out.append((tdata, tkeep, 0, 0))

    # page end
    if result.error:
        out.append((0, 0, 1, 1))
    elif not values:
        out.append((0, 0, 1, 0))
    else:
        tdata, tkeep, _, _ = out[-1]
        out[-1] = (tdata, tkeep, 1, 0)
    return out


def beats(page, int64):
    return output_beats(decode(page, int64))


def lane_view(page, int64):
    result = decode(page, int64)
    blocks = []
    for index, block in enumerate(result.blocks):
        lanes = []
        for lane in range(MINIBLOCKS):
            lanes.append(LaneMiniblock(
                min_delta=block.min_delta,
                width=block.widths[lane],
                count=block.counts[lane],
                first=index == 0,
                data=block.data[lane],
            ))
        blocks.append(lanes)
    return LaneView(
        int64=result.int64,
        first_value=result.first_value if result.header_ok else 0,
        count=result.count if result.header_ok else 0,
        blocks=blocks,
        error=result.error,
        good_blocks=result.good_blocks,
    )
