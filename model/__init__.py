"""Reference model of the DELTA_BINARY_PACKED decoder and its page builder."""

from model.decoder import (
    DecodeResult,
    LaneMiniblock,
    LaneView,
    beats,
    decode,
    lane_view,
    miniblock_count,
    output_beats,
    signed64,
)
from model.pages import BlockOptions, encode_page, input_beats, varint_bytes, zigzag

__all__ = [
    "BlockOptions",
    "DecodeResult",
    "LaneMiniblock",
    "LaneView",
    "beats",
    "decode",
    "encode_page",
    "input_beats",
    "lane_view",
    "miniblock_count",
    "output_beats",
    "signed64",
    "varint_bytes",
    "zigzag",
]
