#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py    Test case generator for the testbenches
# ---------------------------------------------------------------------------
# Cases written to tests/cases (NAME.ingress.hex, NAME.egress.hex, NAME.meta.hex,
# and NAME.engine.hex where marked E):
#   workload                data-lake pages from the library, 13 chunks       E
#   copy_latency            chunks ending in one copy of 4, 8 or 16 bytes      E
#   tag_kinds               every tag kind, length code and offset range       E
#   empty_and_small         empty, 1-byte, beat-edge and 65,536-byte chunks    E
#   r4_offsets              run-length and record copies at the listed offsets E
#   r2_bound                full chunks with incompressible tails that decode  E
#   r2_overrun_staging_on   tails past the staging bound: overrun              E
#   r2_overrun_staging_off  the same stream with CTRL.STAGING = 0: decodes     E
#   r2_pair_staging_on      a full chunk of the worst pair alone: overrun      E
#   r2_pair_staging_off     the same stream with CTRL.STAGING = 0: decodes     E
#   staging_last_element    overrun on the last staged element, straddle      E
#   errors_parse            every parse error, each before a good packet
#   errors_format           every engine format error and CRC errors           E
#   errors_truncated        packets ending inside a chunk payload              E
#   back_to_back            alternating uncompressed and compressed chunks     E
#   engine_sequence         engine only (no ingress file): wide sequences      E
# CTRL.STAGING resets to 1, and every case expects staging on except
# r2_overrun_staging_off and r2_pair_staging_off. Expected egress data bytes
# beyond keep are zero.

import argparse
import random
import struct
import sys
from array import array
from pathlib import Path

import snappy

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.case_files import write_case
from model.dcmp_model import (TYPE_COMPRESSED, Chunk, ClusterResult, masked_crc32c,
                              run_cluster, run_engine)
from model.stream_builder import (STREAM_IDENTIFIER, RawBlock, compressed_chunk, data_chunk,
                                  frame, padding_chunk, uncompressed_chunk)

CASE_FOLDER = Path(__file__).resolve().parent / "cases"


# ---------------------------------------------------------------------------
# Library streams
# ---------------------------------------------------------------------------
def framed(data):
    """Framing-format stream written by the Snappy library."""
    return snappy.StreamCompressor().add_chunk(bytes(data))


def library_chunk(data):
    """One compressed chunk whose raw block comes from the Snappy library."""
    return data_chunk(TYPE_COMPRESSED, snappy.compress(bytes(data)), masked_crc32c(data))


# ---------------------------------------------------------------------------
# Data-lake pages
# ---------------------------------------------------------------------------
WORDS = ("order shipped returned pending customer region north south east west "
         "priority standard express invoice paid overdue credit debit account "
         "warehouse supplier item quantity discount total note delivered").split()
CITIES = [b"Lisbon", b"Oslo", b"Nairobi", b"Lima", b"Osaka", b"Denver", b"Perth",
          b"Quito", b"Tunis", b"Hanoi", b"Dublin", b"Recife"]


def integer_column(rng, count):
    values = array("q")
    current = rng.randrange(1 << 20)
    for _ in range(count):
        current += rng.choice((1, 1, 1, 2, 3, rng.randrange(1, 500)))
        values.append(current)
    return values.tobytes()


def quantity_column(rng, count):
    return array("i", (min(int(rng.expovariate(1 / 20)), 10000) for _ in range(count))).tobytes()


def timestamp_column(rng, count):
    values = array("q")
    current = 1_600_000_000_000_000 + rng.randrange(10 ** 12)
    for _ in range(count):
        current += rng.choice((1000, 1000, 2000, rng.randrange(1, 10 ** 6)))
        values.append(current)
    return values.tobytes()


def dictionary_column(rng, count):
    weights = [1 / (rank + 1) for rank in range(len(CITIES))]
    indices = rng.choices(range(len(CITIES)), weights, k=count)
    if rng.random() < 0.5:
        return bytes(indices)
    return b"".join(CITIES[index].ljust(8, b" ") for index in indices)


def float_column(rng, count):
    values = array("d")
    price = 100.0
    for _ in range(count):
        price = max(0.01, price + rng.gauss(0, 0.5))
        values.append(round(price, 2))
    return values.tobytes()


def text_column(rng, size):
    parts = []
    length = 0
    while length < size:
        words = rng.choices(WORDS, k=rng.randrange(4, 14))
        sentence = " ".join(words).capitalize() + f" #{rng.randrange(100000)}.\n"
        parts.append(sentence)
        length += len(sentence)
    return "".join(parts).encode()[:size]


def data_page(rng, size, kind):
    header = struct.pack("<4sHHI", b"PAGE", kind, 0, size)
    body_size = size - len(header)
    if kind == 0:
        body = integer_column(rng, body_size // 8 + 1)
    elif kind == 1:
        body = quantity_column(rng, body_size // 4 + 1)
    elif kind == 2:
        body = timestamp_column(rng, body_size // 8 + 1)
    elif kind == 3:
        body = dictionary_column(rng, body_size // 2 + 1)
    elif kind == 4:
        body = float_column(rng, body_size // 8 + 1)
    else:
        body = text_column(rng, body_size)
    return header + body[:body_size]


# ---------------------------------------------------------------------------
# Case helpers
# ---------------------------------------------------------------------------
class Case:
    def __init__(self, name, description, packets, staging=True, engine=True):
        self.name = name
        self.description = description
        self.packets = packets
        self.staging = staging
        self.engine = engine

    def write(self, folder):
        result = run_cluster(self.packets, self.staging)
        engine_chunks = result.chunks if self.engine else None
        return write_case(folder, self.name, self.description, self.packets, result,
                          engine_chunks), result


def stream(*chunks):
    return STREAM_IDENTIFIER + b"".join(chunks)


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def good_chunk(rng, size=100):
    """Small valid compressed chunk used after each error."""
    block = RawBlock().literal(random_bytes(rng, 20)).copy(20, 40).literal(b"ok").copy(7, size - 62)
    return compressed_chunk(block)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
def case_workload():
    rng = random.Random(1001)
    packets = []
    pages = 0
    total = 0
    while pages < 12 or total < 384 * 1024:
        group = [data_page(rng, rng.randrange(16, 57) * 1024, rng.randrange(6))
                 for _ in range(rng.randrange(1, 4))]
        pages += len(group)
        total += sum(len(page) for page in group)
        packets.append(b"".join(framed(page) for page in group))
    return Case("workload", "data-lake pages (integer, quantity, timestamp, dictionary, float "
                "and text columns) in framed streams from the Snappy library, one chunk a page, "
                "staging on", packets)


def case_copy_latency():
    """Each chunk: 61-byte literal filling payload beat 0, then one copy tag in beat 1."""
    rng = random.Random(1002)
    chunks = []
    for length, offset in ((4, 45), (4, 47), (8, 45), (8, 52), (16, 45), (16, 53)):
        block = RawBlock().literal(random_bytes(rng, 61)).copy(offset, length)
        assert len(block.payload()) == 64 + (2 if length <= 11 else 3)
        chunks.append(compressed_chunk(block))
    return Case("copy_latency", "chunks ending in one copy (length,offset) = (4,45) (4,47) "
                "(8,45) (8,52) (16,45) (16,53), the copy tag opening the last payload beat",
                [stream(*chunks)])


def case_tag_kinds():
    rng = random.Random(1003)
    chunks = []

    # short literals and length codes 60 to 63
    block = RawBlock()
    for length in range(1, 61):
        block.literal(random_bytes(rng, length))
    for length, extra in ((61, 1), (256, 1), (1, 1), (257, 2), (1000, 2), (3, 2),
                          (5, 3), (2000, 3), (9, 4), (300, 4), (60, 4)):
        block.literal(random_bytes(rng, length), extra)
    chunks.append(compressed_chunk(block))

    # copy kind 1: every length, offset bits 0 to 10
    block = RawBlock().literal(random_bytes(rng, 2048))
    for offset in (1, 2, 3, 7, 8, 255, 256, 257, 511, 1023, 1024, 1536, 2047):
        for length in range(4, 12):
            block.copy(offset, length, 1)
    chunks.append(compressed_chunk(block))

    # copy kind 2 and 4: lengths 1 to 64, overlapping and distant sources
    for kind in (2, 4):
        block = RawBlock().literal(random_bytes(rng, 300))
        for length in range(1, 65):
            offset = (1, 3, 15, 16, 17, 63, 64, 65, 255, 256)[length % 10]
            block.copy(offset, length, kind)
            block.literal(random_bytes(rng, length % 5 + 1))
        chunks.append(compressed_chunk(block))

    # non-minimal preamble of five bytes
    block = RawBlock().literal(b"five byte preamble ").copy(19, 40, 4)
    chunks.append(compressed_chunk(block, preamble_width=5))

    # full window: offsets up to 65,535 and a final copy of byte 0
    block = RawBlock().literal(random_bytes(rng, 2048))
    step = 0
    while len(block.output) < 65470 - 80:
        produced = len(block.output)
        offset = 1 + (step * 7919) % produced
        block.copy(offset, 64, 2 if step % 3 else 4)
        block.literal(random_bytes(rng, 1 + step % 16))
        step += 1
    block.literal(random_bytes(rng, 65470 - len(block.output)))
    block.copy(65470, 64, 2)
    block.copy(65534, 1, 2)
    block.copy(65535, 1, 4)
    assert len(block.output) == 65536
    chunks.append(compressed_chunk(block))

    return Case("tag_kinds", "literal lengths 1-60 and codes 60-63, copy kinds 1, 2 and 4 at "
                "every length, five-byte preamble, offsets up to 65,535", [stream(*chunks)])


def case_empty_and_small():
    rng = random.Random(1004)
    empty_compressed = RawBlock()
    chunks = [
        uncompressed_chunk(b""),
        compressed_chunk(empty_compressed),
        padding_chunk(0),
        uncompressed_chunk(b"", crc=0),
        uncompressed_chunk(b"\x5a"),
        compressed_chunk(RawBlock().literal(b"\xa5")),
        frame(0x80, b"skippable"),
        STREAM_IDENTIFIER,
        frame(0xFF, b"not checked"),
        frame(0xFD, random_bytes(rng, 70)),
    ]
    for size in (63, 64, 65, 127, 128, 129):
        chunks.append(uncompressed_chunk(random_bytes(rng, size)))
        chunks.append(compressed_chunk(RawBlock().literal(random_bytes(rng, 3)).copy(3, size - 3, 2)
                                       if size - 3 <= 64 else
                                       RawBlock().literal(random_bytes(rng, size - 60)).copy(50, 60)))
    chunks.append(uncompressed_chunk(random_bytes(rng, 65536)))
    page = data_page(rng, 65536, 5)
    chunks.append(library_chunk(page))
    return Case("empty_and_small", "empty chunks of both types (one with a bad CRC), skippable "
                "chunks, 1-byte chunks, 63 to 129-byte chunks, 65,536-byte chunks of both types",
                [stream(*chunks), b""])


def case_r4_offsets():
    rng = random.Random(1005)
    chunks = []
    for offset in (1, 2, 3, 4, 8, 15, 16, 17, 32, 33, 48, 64, 80, 96):
        block = RawBlock().literal(random_bytes(rng, offset))
        block.long_copy(offset, 8192 - offset)
        chunks.append(compressed_chunk(block))

    # repeated 32-byte records
    block = RawBlock().literal(random_bytes(rng, 32))
    block.long_copy(32, 16384 - 32)
    chunks.append(compressed_chunk(block))

    # every offset 1 to 80 with mixed lengths and kinds
    block = RawBlock().literal(random_bytes(rng, 80))
    for offset in range(1, 81):
        block.copy(offset, 4 + offset % 8, 1)
        block.copy(offset, 1 + (offset * 5) % 64, 2)
        block.literal(random_bytes(rng, 1 + offset % 3))
    chunks.append(compressed_chunk(block))

    return Case("r4_offsets", "8 KiB chunks of offset-d copies for d = 1 2 3 4 8 15 16 17 32 33 48 "
                "64 80 96 (one chunk each, in this order), 16 KiB of 32-byte records, then "
                "every offset 1 to 80", [stream(*chunks)])


def r2_block(seed, pairs, wide_copies=0, long_literals=8):
    """Zero run of offset-1 copies, then pairs of a literal and a 4-byte copy.

    The first wide_copies copies take 5-byte tags, the rest 3-byte tags, so each
    wide copy adds 2 bytes of input over output to the tail.
    """
    rng = random.Random(seed)
    lengths = [rng.randrange(62, 257) for _ in range(long_literals)]
    lengths += [61] * (pairs - long_literals)
    tail = sum(lengths) + 4 * pairs
    zero_run = 65536 - tail
    if zero_run < 2100:
        return None
    block = RawBlock().literal(b"\x00")
    block.long_copy(1, zero_run - 1)
    for index, length in enumerate(lengths):
        block.literal(random_bytes(rng, length))
        produced = len(block.output)
        offset = 2048 + (index * 131) % (produced - 2048 - 3)
        block.copy(offset, 4, 4 if index < wide_copies else 2)
    assert len(block.output) == 65536
    return block


def staged_status(block):
    packet = stream(compressed_chunk(block))
    return run_cluster([packet], staging=True).results[0].status


def r2_reference_pairs():
    """Most pairs whose chunk the reference framing encoder would still store compressed."""
    pairs = 1000
    while True:
        block = r2_block(pairs, pairs)
        if block is not None and len(block.payload()) < 65536 - 65536 // 8:
            return pairs
        pairs -= 1


def r2_bound_wide(pairs):
    """Wide copies added to the reference tail before the first staging overrun."""
    wide = 0
    while staged_status(r2_block(pairs, pairs, wide + 1)) == 0:
        wide += 1
    return wide


def long_staged_block():
    """Compressed payload of 67,016 bytes: more than the window stages (S > 65,536).

    With W0 = 0 the opening literal must end inside the first line, hence the
    5-byte preamble and 5-byte literal tag; then 1-byte copies in 5-byte tags.
    """
    block = RawBlock().literal(b"staged", 4)
    for index in range(13400):
        block.copy(1 + index % 6, 1, 4)
    return block


def case_r2_bound(pairs, wide):
    rng = random.Random(1006)
    chunks = [compressed_chunk(r2_block(pairs, pairs)),
              compressed_chunk(r2_block(pairs, pairs, wide))]
    floats = float_column(rng, 3072)
    chunks.append(library_chunk(bytes(65536 - len(floats)) + floats))
    chunks.append(compressed_chunk(long_staged_block(), preamble_width=5))
    return Case("r2_bound", f"64 KiB chunks of a zero run, then {pairs} pairs of 61 to 256-byte "
                "literals and 4-byte copies at offsets of 2,048 or more: the most pairs that the "
                f"reference encoder stores compressed, then the same with {wide} copies in 5-byte "
                "tags (the largest count that decodes staged), then a zero run with a float "
                "tail from the library, then a 67,016-byte payload of 1-byte copies (more than "
                "the window stages); staging on, all decode", [stream(*chunks)])


def case_r2_overrun(pairs, wide, staging):
    mode = "on" if staging else "off"
    outcome = "staging overrun on the first two" if staging else "all decode"
    chunks = [compressed_chunk(r2_block(pairs, pairs, wide + 1)),
              compressed_chunk(r2_block(1007, 600, 600)),
              good_chunk(random.Random(1008))]
    return Case(f"r2_overrun_staging_{mode}",
                f"the r2_bound tail with {wide + 1} 5-byte copy tags (one past the bound), a tail "
                f"of 600 pairs all in 5-byte tags (about 1,200 bytes past), then a good chunk; "
                f"CTRL.STAGING = {int(staging)}, {outcome}",
                [stream(*chunks)], staging=staging)


def pair_block(seed):
    """A whole chunk of the reference encoder's worst pair, about 1,012 bytes of excess input.

    Each pair is a 61-byte literal in a 2-byte tag and a 4-byte copy in a 3-byte
    tag, 66 bytes of input for 65 of output; a 16-byte literal ends the chunk.
    """
    rng = random.Random(seed)
    block = RawBlock()
    index = 0
    while len(block.output) + 65 <= 65536:
        block.literal(random_bytes(rng, 61))
        produced = len(block.output)
        block.copy(4 + (index * 131) % (produced - 4), 4, 2)
        index += 1
    block.literal(random_bytes(rng, 65536 - len(block.output)))
    return block


def case_r2_pair(staging):
    mode = "on" if staging else "off"
    outcome = "staging overrun on the first" if staging else "both decode"
    chunks = [compressed_chunk(pair_block(1200)), good_chunk(random.Random(1201))]
    return Case(f"r2_pair_staging_{mode}",
                "a 64 KiB chunk of 1,008 pairs of a 61-byte literal and a 4-byte copy in a "
                "3-byte tag, then a 16-byte literal (66,548 bytes of payload, which the "
                f"reference framing encoder would store uncompressed), then a good chunk; "
                f"CTRL.STAGING = {int(staging)}, {outcome}",
                [stream(*chunks)], staging=staging)


def case_staging_last_element():
    """An overrun on the last staged element, then a literal across the tail start."""
    rng = random.Random(1100)
    block = RawBlock().literal(random_bytes(rng, 59702), 2).literal(random_bytes(rng, 10))
    for _ in range(91):
        block.copy(64, 64, 2)
    payload = block.payload() + bytes([0x02, 1, 0]) * 341 + b"\x00"
    last_copy = data_chunk(TYPE_COMPRESSED, payload, masked_crc32c(bytes(block.output)))
    straddle = RawBlock().literal(random_bytes(rng, 40000)).copy(1, 4)
    for _ in range(255):
        straddle.copy(4, 4)
    chunks = [last_copy, compressed_chunk(straddle), good_chunk(random.Random(1101))]
    return Case("staging_last_element",
                "a copy whose first byte is staged and which ends at the tail start overruns "
                "(output end 65,536 above line 65,488); a 40,000-byte literal that runs from the "
                "staged region into the tail decodes; then a good chunk",
                [stream(*chunks)])


def case_errors_parse():
    rng = random.Random(1009)
    good = stream(good_chunk(rng))
    bad_packets = [
        stream(good_chunk(rng), frame(0x02, b"reserved"), good_chunk(rng)),
        stream(frame(0x7F, b"")),
        stream(good_chunk(rng)) + bytes([0x00, 3, 0, 0, 1, 2, 3]),
        stream(bytes([0x01, 0, 0, 0])),
        stream(good_chunk(rng)) + bytes([0x00, 0x20]),
        stream() + bytes([0x01, 0x10, 0, 0, 0xAA, 0xBB]),
        stream(good_chunk(rng)) + bytes([0xFE, 100, 0, 0]) + bytes(10),
        bytes([0xFF, 6, 0, 0]) + b"sNa",
    ]
    packets = []
    for packet in bad_packets:
        packets.append(packet)
        packets.append(good)
    return Case("errors_parse", "reserved types 0x02 and 0x7f, data chunk lengths 3 and 0, "
                "truncated header, truncated checksum, truncated padding and stream identifier, "
                "each packet followed by a good packet", packets, engine=False)


def case_errors_format():
    rng = random.Random(1010)
    chunks = []

    def bad_then_good(chunk):
        chunks.append(chunk)
        chunks.append(good_chunk(rng))

    literal_100 = random_bytes(rng, 100)
    literal_128 = random_bytes(rng, 128)

    # preamble
    bad_then_good(compressed_chunk(RawBlock().literal(b"abc"), preamble=3, preamble_width=6))
    bad_then_good(compressed_chunk(RawBlock().literal(b"abc"), preamble=65537))
    bad_then_good(compressed_chunk(RawBlock().literal(b"abc"), preamble=0xFFFFFFFF))
    bad_then_good(data_chunk(TYPE_COMPRESSED, b"", masked_crc32c(b"")))
    bad_then_good(data_chunk(TYPE_COMPRESSED, b"\x80\x80", masked_crc32c(b"")))

    # copy offsets
    bad_then_good(compressed_chunk(RawBlock().literal(literal_128).copy(0, 8, 2).literal(b"x")))
    bad_then_good(compressed_chunk(RawBlock().literal(literal_100).copy(101, 8, 1)))
    bad_then_good(compressed_chunk(RawBlock().literal(literal_100).copy(100, 8, 1).copy(1 << 20, 4, 4)))

    # elements past the payload end
    block = RawBlock().literal(literal_100)
    bad_then_good(data_chunk(TYPE_COMPRESSED, block.payload(110) + bytes([0x26, 0x40]),
                             masked_crc32c(literal_100)))
    bad_then_good(data_chunk(TYPE_COMPRESSED, block.payload(300) + bytes([0xF4, 0x10]),
                             masked_crc32c(literal_100)))
    bad_then_good(data_chunk(TYPE_COMPRESSED, block.payload(150) + bytes([49 << 2]) + bytes(20),
                             masked_crc32c(literal_100)))

    # output length against the preamble
    bad_then_good(compressed_chunk(RawBlock().literal(literal_100), preamble=101))
    bad_then_good(compressed_chunk(RawBlock().literal(literal_100).copy(50, 20), preamble=110))
    bad_then_good(compressed_chunk(RawBlock().literal(literal_128).copy(64, 4), preamble=128))

    # checksum and size
    bad_then_good(compressed_chunk(RawBlock().literal(literal_100).copy(10, 30), crc=0x12345678))
    bad_then_good(uncompressed_chunk(literal_128, crc=masked_crc32c(literal_100)))
    bad_then_good(uncompressed_chunk(random_bytes(rng, 65537)))
    return Case("errors_format", "malformed, 65,537 and 2^32-1 preambles, empty payload, copy "
                "offset 0 and beyond the output, copy tag, literal tag and literal past the end, "
                "output short and long, CRC errors, 65,537-byte uncompressed payload, each "
                "followed by a good chunk", [stream(*chunks)])


def truncated(chunk, kept):
    """Chunk cut after kept payload bytes."""
    return chunk[:8 + kept]


def case_errors_truncated():
    rng = random.Random(1011)
    good = stream(good_chunk(rng))
    pages = data_page(rng, 60000, 0)
    long_chunk = library_chunk(pages)
    text = data_page(rng, 40000, 5)
    literal_chunk = compressed_chunk(RawBlock().literal(text[:30000]).long_copy(30000, 10000))
    packets = [
        stream(good_chunk(rng), truncated(long_chunk, 1000)),
        good,
        stream(truncated(uncompressed_chunk(random_bytes(rng, 3000)), 130)),
        good,
        stream(truncated(uncompressed_chunk(random_bytes(rng, 500)), 0)),
        good,
        stream(truncated(long_chunk, 50)),
        good,
        stream(truncated(literal_chunk, 10000)),
        good,
        stream(truncated(uncompressed_chunk(random_bytes(rng, 70000)), 5000)),
        good,
    ]
    return Case("errors_truncated", "packets ending inside a chunk payload after 1000, 130, 0, "
                "50, 10000 (inside a literal) and 5000 (uncompressed 70,000) bytes; a partial "
                "payload beat is dropped before the abort; each followed by a good packet",
                packets)


def case_back_to_back():
    rng = random.Random(1012)
    packets = []
    for index in range(16):
        if index % 2 == 0:
            data = random_bytes(rng, 24576)
        else:
            data = timestamp_column(rng, 3072)
        packets.append(framed(data))
    return Case("back_to_back", "16 packets of 24 KiB alternating incompressible (stored "
                "uncompressed) and timestamp pages (well compressed), staging on",
                [b"".join(packets)])


def case_engine_sequence(folder):
    rng = random.Random(1013)
    chunks = []
    for sequence, staging in ((0xFFFF, True), (0x0000, False), (0x8000, True), (0x5555, False),
                              (0xAAAA, True), (0x7FFF, False)):
        data = data_page(rng, rng.randrange(1, 4) * 1000, 5)
        raw = snappy.compress(data)
        chunks.append(Chunk(sequence, TYPE_COMPRESSED, len(raw) + 4, masked_crc32c(data), raw,
                            False, staging))
    chunks.append(Chunk(0x1234, TYPE_COMPRESSED, 4 + 5, 0, b"\x03\x08abc", False, True))
    result = ClusterResult(chunks=chunks, results=run_engine(chunks))
    name = "engine_sequence"
    description = ("engine only: sequences 0xffff 0x0000 0x8000 0x5555 0xaaaa 0x7fff 0x1234, "
                   "staging bit alternating, last chunk with a CRC error")
    return write_case(folder, name, description, None, result, chunks), result


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def build_cases():
    pairs = r2_reference_pairs()
    wide = r2_bound_wide(pairs)
    return [
        case_workload(),
        case_copy_latency(),
        case_tag_kinds(),
        case_empty_and_small(),
        case_r4_offsets(),
        case_r2_bound(pairs, wide),
        case_r2_overrun(pairs, wide, True),
        case_r2_overrun(pairs, wide, False),
        case_r2_pair(True),
        case_r2_pair(False),
        case_staging_last_element(),
        case_errors_parse(),
        case_errors_format(),
        case_errors_truncated(),
        case_back_to_back(),
    ]


def summary(result):
    statuses = {}
    for chunk_result in result.results:
        statuses[chunk_result.status] = statuses.get(chunk_result.status, 0) + 1
    return (f"{len(result.results)} chunks, {result.bytes_out} bytes out, "
            f"{result.parse_errors} parse errors, status counts {statuses}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=Path, default=CASE_FOLDER)
    arguments = parser.parse_args()

    folder = arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    for case in build_cases():
        paths, result = case.write(folder)
        print(f"{case.name:24s} {summary(result)}")
    paths, result = case_engine_sequence(folder)
    print(f"{'engine_sequence':24s} {summary(result)}")


if __name__ == "__main__":
    main()
