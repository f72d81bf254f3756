# ---------------------------------------------------------------------------
# stream_builder.py    Hand encoding of Snappy elements and framing chunks
# ---------------------------------------------------------------------------
"""Builders for streams that a standard compressor would never write.

RawBlock encodes elements one by one with a chosen tag kind, so that corner
streams can use every tag kind, non-minimal length codes and illegal values.
"""

from .dcmp_model import (CRC_BYTES, TYPE_COMPRESSED, TYPE_PADDING, TYPE_STREAM_ID,
                         TYPE_UNCOMPRESSED, masked_crc32c)

STREAM_IDENTIFIER = bytes([TYPE_STREAM_ID, 6, 0, 0]) + b"sNaPpY"


# ---------------------------------------------------------------------------
# Elements
# ---------------------------------------------------------------------------
def varint(value, width=None):
    """Little-endian base-128 varint, padded to width bytes when given."""
    encoded = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value or (width is not None and len(encoded) + 1 < width):
            encoded.append(byte | 0x80)
        else:
            encoded.append(byte)
            break
    return bytes(encoded)


def literal_tag(length, extra=None):
    """Literal tag; extra forces 1 to 4 length bytes (codes 60 to 63)."""
    if extra is None:
        if length <= 60:
            return bytes([(length - 1) << 2])
        extra = 1
        while length - 1 >= 1 << (8 * extra):
            extra += 1
    if extra == 0:
        return bytes([(length - 1) << 2])
    return bytes([(59 + extra) << 2]) + (length - 1).to_bytes(extra, "little")


def copy_tag(offset, length, kind=None):
    """Copy tag of kind 1 (2 bytes), 2 (3 bytes) or 4 (5 bytes)."""
    if kind is None:
        if 4 <= length <= 11 and offset < 2048:
            kind = 1
        elif offset < 65536:
            kind = 2
        else:
            kind = 4
    if kind == 1:
        return bytes([1 | ((length - 4) << 2) | ((offset >> 8) << 5), offset & 0xFF])
    if kind == 2:
        return bytes([2 | ((length - 1) << 2)]) + offset.to_bytes(2, "little")
    return bytes([3 | ((length - 1) << 2)]) + offset.to_bytes(4, "little")


class RawBlock:
    """Raw Snappy block built element by element, tracking its output."""

    def __init__(self):
        self.elements = bytearray()
        self.output = bytearray()

    def literal(self, data, extra=None):
        self.elements += literal_tag(len(data), extra) + bytes(data)
        self.output += data
        return self

    def copy(self, offset, length, kind=None):
        self.elements += copy_tag(offset, length, kind)
        if 0 < offset <= len(self.output):
            start = len(self.output) - offset
            for index in range(length):
                self.output.append(self.output[start + index])
        return self

    def long_copy(self, offset, length, kind=None):
        """Copy of any length as copies of at most 64 bytes."""
        while length > 0:
            piece = min(length, 64)
            if length - piece in (1, 2, 3) and kind == 1:
                piece = length - 4
            self.copy(offset, piece, kind)
            length -= piece
        return self

    def raw(self, data):
        self.elements += data
        return self

    def payload(self, preamble=None, preamble_width=None):
        if preamble is None:
            preamble = len(self.output)
        return varint(preamble, preamble_width) + bytes(self.elements)


# ---------------------------------------------------------------------------
# Framing chunks
# ---------------------------------------------------------------------------
def frame(chunk_type, body):
    return bytes([chunk_type]) + len(body).to_bytes(3, "little") + bytes(body)


def data_chunk(chunk_type, payload, crc):
    return frame(chunk_type, crc.to_bytes(CRC_BYTES, "little") + bytes(payload))


def compressed_chunk(block, crc=None, preamble=None, preamble_width=None):
    if crc is None:
        crc = masked_crc32c(block.output)
    return data_chunk(TYPE_COMPRESSED, block.payload(preamble, preamble_width), crc)


def uncompressed_chunk(data, crc=None):
    if crc is None:
        crc = masked_crc32c(data)
    return data_chunk(TYPE_UNCOMPRESSED, data, crc)


def padding_chunk(length):
    return frame(TYPE_PADDING, bytes(length))
