"""Page builder: DELTA_BINARY_PACKED pages with chosen encodings and faults."""

from dataclasses import dataclass

BLOCK_VALUES = 128
MINIBLOCKS = 4
MINIBLOCK_VALUES = 32
BEAT_BYTES = 32


def type_bits(int64):
    return 64 if int64 else 32


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def zigzag(value, bits):
    signed = to_signed(value, bits)
    return ((signed << 1) ^ (signed >> (bits - 1))) & ((1 << bits) - 1)


def varint_bytes(value, length=None):
    """LEB128 bytes of value, padded to length with redundant groups when given.

    A length beyond the type's limit gives an over-long varint on purpose.
    """
    if value < 0:
        raise ValueError("varint of a negative number")
    out = []
    while True:
        group = value & 0x7F
        value >>= 7
        if value:
            out.append(group | 0x80)
        else:
            out.append(group)
            break
    if length is not None:
        if length < len(out):
            raise ValueError(f"varint needs {len(out)} bytes, {length} asked")
        extra = length - len(out)
        if extra:
            out[-1] |= 0x80
            out += [0x80] * (extra - 1) + [0x00]
    return bytes(out)


@dataclass
class BlockOptions:
    """Encoding choices for one block.

    min_delta_lower: the minimum delta written is the true minimum less this.
    widths: for each miniblock with values, a width of at least this.
    width_bytes: a raw width byte written in place of the width, with the
        data still packed at the real width (zero-count miniblocks, faults).
    min_delta_length: varint length of the minimum delta.
    min_delta_high: bits set above the type's width in the minimum delta's
        varint, which the block must drop.
    padding: packed value in the slots past the count of a partial miniblock.
    """

    min_delta_lower: int = 0
    widths: tuple = (None, None, None, None)
    width_bytes: tuple = (None, None, None, None)
    min_delta_length: int | None = None
    min_delta_high: int = 0
    padding: int | None = None


@dataclass
class HeaderOptions:
    """Page header fields and encodings, normally left at their defaults.

    lengths: varint lengths of block size, miniblocks, value count, first value.
    value_count: the count written, when it must differ from the values given.
    """

    block_size: int = BLOCK_VALUES
    miniblocks: int = MINIBLOCKS
    value_count: int | None = None
    value_count_high: int = 0
    first_value: int | None = None
    first_value_high: int = 0
    lengths: tuple = (None, None, None, None)


def _block_options(blocks, index):
    if blocks is None:
        return BlockOptions()
    if callable(blocks):
        return blocks(index) or BlockOptions()
    if isinstance(blocks, dict):
        return blocks.get(index, BlockOptions())
    if index < len(blocks):
        return blocks[index] or BlockOptions()
    return BlockOptions()


def _pack(slots, width):
    word = 0
    for index, slot in enumerate(slots):
        word |= slot << (index * width)
    return word.to_bytes(4 * width, "little")


def encode_block(deltas, bits, options):
    mask = (1 << bits) - 1
    signed = [to_signed(delta, bits) for delta in deltas]
    min_delta = min(signed) - options.min_delta_lower
    packed = [(delta - min_delta) & mask for delta in signed]

    # minimum delta
    written_min = zigzag(min_delta, bits) | (options.min_delta_high << bits)
    out = bytearray(varint_bytes(written_min, options.min_delta_length))

    # widths and miniblocks
    width_bytes = bytearray()
    data = bytearray()
    for mini in range(MINIBLOCKS):
        slots = packed[mini * MINIBLOCK_VALUES:(mini + 1) * MINIBLOCK_VALUES]
        width = 0
        if slots:
            width = max(slot.bit_length() for slot in slots)
            if options.widths[mini] is not None:
                width = max(width, options.widths[mini])
            padding = options.padding or 0
            padding &= (1 << width) - 1
            slots = slots + [padding] * (MINIBLOCK_VALUES - len(slots))
            data += _pack(slots, width)
        raw = options.width_bytes[mini]
        width_bytes.append(width if raw is None else raw)
    return bytes(out + width_bytes + data)


def encode_page(values, int64, blocks=None, header=None, truncate=None, trailer=b""):
    """Encode values as one page.

    blocks gives BlockOptions per block as a list, a dict by block index or a
    function of the index. trailer is appended after the last block, and
    truncate then cuts the page to that many bytes.
    """
    bits = type_bits(int64)
    mask = (1 << bits) - 1
    header = header or HeaderOptions()
    values = [value & mask for value in values]

    # page header
    count = len(values) if header.value_count is None else header.value_count
    first = values[0] if values else 0
    if header.first_value is not None:
        first = header.first_value
    fields = [
        header.block_size,
        header.miniblocks,
        count | (header.value_count_high << 32),
        zigzag(first, bits) | (header.first_value_high << bits),
    ]
    page = bytearray()
    for value, length in zip(fields, header.lengths):
        page += varint_bytes(value, length)

    # blocks
    deltas = [(values[i + 1] - values[i]) & mask for i in range(len(values) - 1)]
    for index, start in enumerate(range(0, len(deltas), BLOCK_VALUES)):
        chunk = deltas[start:start + BLOCK_VALUES]
        page += encode_block(chunk, bits, _block_options(blocks, index))

    page += trailer
    if truncate is not None:
        page = page[:truncate]
    return bytes(page)


def input_beats(page, int64, filler=0):
    """Split a page into 256-bit input beats (tdata, tkeep, tlast, tuser).

    Unkept bytes of the last beat carry the filler byte.
    """
    if not page:
        raise ValueError("a page must hold at least one byte")
    result = []
    for offset in range(0, len(page), BEAT_BYTES):
        chunk = page[offset:offset + BEAT_BYTES]
        kept = len(chunk)
        data = chunk + bytes([filler]) * (BEAT_BYTES - kept)
        tdata = int.from_bytes(data, "little")
        tkeep = (1 << kept) - 1
        tlast = int(offset + BEAT_BYTES >= len(page))
        tuser = int(bool(int64)) if offset == 0 else 0
        result.append((tdata, tkeep, tlast, tuser))
    return result


__all__ = [
    "BlockOptions",
    "HeaderOptions",
    "encode_block",
    "encode_page",
    "input_beats",
    "to_signed",
    "type_bits",
    "varint_bytes",
    "zigzag",
]
