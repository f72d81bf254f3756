# ---------------------------------------------------------------------------
# test_model.py    Reference model checked against the Snappy library
# ---------------------------------------------------------------------------
import random
import sys
from pathlib import Path

import pytest
import snappy

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from model.case_files import read_hex, split_egress_word
from model.dcmp_model import (BEAT_BYTES, STATUS_CRC, STATUS_FORMAT,
                              STATUS_OVERRUN, TYPE_COMPRESSED, TYPE_UNCOMPRESSED, Chunk,
                              decode_chunk, egress_beats, engine_beats, ingress_beats,
                              masked_crc32c, parse_packet, run_cluster)
from model.stream_builder import (STREAM_IDENTIFIER, RawBlock,
                                  compressed_chunk, data_chunk, frame, padding_chunk,
                                  uncompressed_chunk, varint)


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def random_bytes(rng, count):
    return rng.getrandbits(8 * count).to_bytes(count, "little") if count else b""


def structured(rng, size):
    """Mix of runs, repeats, records and noise."""
    parts = []
    length = 0
    while length < size:
        choice = rng.randrange(5)
        if choice == 0:
            part = bytes([rng.randrange(256)]) * rng.randrange(1, 300)
        elif choice == 1:
            part = random_bytes(rng, rng.randrange(1, 80))
        elif choice == 2:
            record = random_bytes(rng, rng.choice((2, 3, 4, 8, 15, 16, 17, 32, 33, 48, 64, 80)))
            part = record * rng.randrange(1, 40)
        elif choice == 3 and parts:
            part = parts[rng.randrange(len(parts))][:rng.randrange(4, 200)]
        else:
            part = gen_cases.text_column(rng, rng.randrange(10, 500))
        parts.append(part)
        length += len(part)
    return b"".join(parts)[:size]


def decode_stream(packets, staging=True):
    result = run_cluster(packets, staging)
    return result, b"".join(item.output for item in result.results)


def single(payload, chunk_type=TYPE_COMPRESSED, crc=0, staging=True):
    return decode_chunk(Chunk(0, chunk_type, len(payload) + 4, crc, payload, False, staging))


def compressed(block, **options):
    """Decode one hand-built compressed chunk through the parser."""
    result = run_cluster([STREAM_IDENTIFIER + compressed_chunk(block, **options)])
    assert result.parse_errors == 0
    return result.results[0]


# ---------------------------------------------------------------------------
# Library streams
# ---------------------------------------------------------------------------
SIZES = [0, 1, 2, 63, 64, 65, 127, 128, 1000, 65535, 65536, 65537, 131072, 200001]


@pytest.mark.parametrize("size", SIZES)
@pytest.mark.parametrize("kind", ["random", "zeros", "structured"])
def test_library_framed_stream(size, kind):
    rng = random.Random(size * 7 + len(kind))
    if kind == "random":
        data = random_bytes(rng, size)
    elif kind == "zeros":
        data = bytes(size)
    else:
        data = structured(rng, size)
    packet = snappy.StreamCompressor().add_chunk(data)
    result, output = decode_stream([packet])
    assert output == data
    assert result.parse_errors == 0
    assert [item.status for item in result.results] == [0] * len(result.results)
    assert [item.sequence for item in result.results] == list(range(len(result.results)))
    assert snappy.StreamDecompressor().decompress(packet) == data


@pytest.mark.parametrize("seed", range(40))
def test_library_raw_blocks(seed):
    rng = random.Random(seed)
    data = structured(rng, rng.randrange(1, 65537))
    raw = snappy.compress(data)
    for staging in (True, False):
        result = single(raw, crc=masked_crc32c(data), staging=staging)
        assert result.status == 0
        assert result.output == data


@pytest.mark.parametrize("kind", range(6))
def test_data_lake_pages(kind):
    rng = random.Random(kind)
    page = gen_cases.data_page(rng, 65536, kind)
    result, output = decode_stream([snappy.StreamCompressor().add_chunk(page)])
    assert output == page
    assert result.results[0].status == 0


@pytest.mark.parametrize("seed", range(30))
def test_hand_built_blocks_match_library(seed):
    """Random element streams with every tag kind, decoded by both."""
    rng = random.Random(1000 + seed)
    block = RawBlock().literal(random_bytes(rng, rng.randrange(1, 70)))
    while len(block.output) < rng.randrange(2000, 60000):
        produced = len(block.output)
        choice = rng.randrange(4)
        if choice == 0:
            extra = rng.choice((None, None, 1, 2, 3, 4))
            block.literal(random_bytes(rng, rng.randrange(1, 257)), extra)
        elif choice == 1 and produced >= 1:
            block.copy(rng.randrange(1, min(produced, 2047) + 1), rng.randrange(4, 12), 1)
        elif choice == 2:
            block.copy(rng.randrange(1, min(produced, 65535) + 1), rng.randrange(1, 65), 2)
        else:
            block.copy(rng.randrange(1, produced + 1), rng.randrange(1, 65), 4)
    payload = block.payload()
    expected = snappy.uncompress(payload)
    assert expected == bytes(block.output)
    result = compressed(block)
    assert result.status == 0
    assert result.output == expected


@pytest.mark.parametrize("build", [gen_cases.case_workload, gen_cases.case_back_to_back])
def test_library_cases(build):
    """Every packet of the library cases decodes as the library decodes it."""
    case = build()
    sequence = 0
    for packet in case.packets:
        result = run_cluster([packet], first_sequence=sequence)
        sequence += len(result.results)
        assert all(item.status == 0 for item in result.results)
        output = b"".join(item.output for item in result.results)
        assert output == snappy.StreamDecompressor().decompress(packet)


# ---------------------------------------------------------------------------
# Format errors
# ---------------------------------------------------------------------------
LITERAL = bytes(range(100))


def test_preamble_limits():
    block = RawBlock().literal(LITERAL)
    assert compressed(block, preamble_width=5).status == 0
    assert compressed(block, preamble=65537).status == STATUS_FORMAT
    assert compressed(block, preamble=0xFFFFFFFF).status == STATUS_FORMAT
    malformed = compressed(block, preamble=100, preamble_width=6)
    assert (malformed.status, malformed.output) == (STATUS_FORMAT, b"")
    assert single(b"").status == STATUS_FORMAT
    assert single(b"\x80\x80").status == STATUS_FORMAT
    empty = single(b"\x00", crc=masked_crc32c(b""))
    assert (empty.status, empty.output, len(empty.beats)) == (0, b"", 1)


def test_full_size_chunks():
    data = random_bytes(random.Random(3), 65536)
    block = RawBlock().literal(data)
    assert compressed(block).output == data
    assert single(data, TYPE_UNCOMPRESSED, masked_crc32c(data)).output == data
    longer = data + b"x"
    too_long = single(longer, TYPE_UNCOMPRESSED, masked_crc32c(longer))
    assert (too_long.status, too_long.output) == (STATUS_FORMAT, b"")
    too_long = compressed(RawBlock().literal(longer))
    assert (too_long.status, too_long.output) == (STATUS_FORMAT, b"")


@pytest.mark.parametrize("name, elements, preamble, emitted", [
    ("offset zero", lambda b: b.copy(0, 8, 2), 108, 100),
    ("offset beyond output", lambda b: b.copy(101, 8, 1), 108, 100),
    ("offset far beyond", lambda b: b.copy(1 << 20, 4, 4), 104, 100),
    ("copy tag past end", lambda b: b.raw(bytes([0x26, 0x40])), 110, 100),
    ("copy4 tag past end", lambda b: b.raw(bytes([0x0F, 1, 0, 0])), 110, 100),
    ("literal tag past end", lambda b: b.raw(bytes([0xF4, 0x10])), 300, 100),
    ("literal past end", lambda b: b.raw(bytes([49 << 2]) + bytes(20)), 150, 100),
    ("output short", lambda b: b, 101, 100),
    ("output long", lambda b: b.copy(50, 20), 110, 100),
])
def test_format_errors(name, elements, preamble, emitted):
    block = RawBlock().literal(LITERAL)
    elements(block)
    result = compressed(block, preamble=preamble)
    assert result.status == STATUS_FORMAT, name
    assert result.output == LITERAL[:emitted]
    with pytest.raises(Exception):
        snappy.uncompress(block.payload(preamble))


def test_short_of_preamble_on_whole_beats():
    block = RawBlock().literal(bytes(range(64))).copy(64, 64)
    short = compressed(block, preamble=129)
    failed = compressed(RawBlock().literal(bytes(range(64))).copy(64, 64).copy(0, 4, 2), preamble=200)
    assert (short.status, len(short.output)) == (STATUS_FORMAT, 128)
    assert [beat.last for beat in short.beats] == [False, True]
    assert [len(beat.data) for beat in failed.beats] == [64, 64, 0]


def test_crc_errors():
    block = RawBlock().literal(LITERAL).copy(10, 30)
    good = compressed(block)
    bad = compressed(block, crc=masked_crc32c(bytes(block.output)) ^ 1)
    assert (good.status, bad.status) == (0, STATUS_CRC)
    assert bad.output == good.output
    empty = run_cluster([uncompressed_chunk(b"", crc=0)]).results[0]
    assert (empty.status, len(empty.beats), empty.beats[0].keep) == (STATUS_CRC, 1, 0)


def test_masked_crc_values():
    assert masked_crc32c(b"") == 0xA282EAD8
    packet = snappy.StreamCompressor().add_chunk(b"123456789" * 3)
    stored = int.from_bytes(packet[14:18], "little")
    assert stored == masked_crc32c(b"123456789" * 3)


# ---------------------------------------------------------------------------
# Egress beats
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("count, status, beats, last_keep", [
    (0, 0, 1, 0), (1, 0, 1, 1), (64, 0, 1, 64), (65, 0, 2, 1), (128, STATUS_CRC, 2, 64),
    (0, STATUS_FORMAT, 1, 0), (64, STATUS_FORMAT, 2, 0), (100, STATUS_FORMAT, 2, 36),
    (128, STATUS_OVERRUN, 3, 0), (129, STATUS_OVERRUN, 3, 1),
])
def test_egress_beats(count, status, beats, last_keep):
    result = egress_beats(7, bytes(count), status)
    assert len(result) == beats
    assert result[-1].keep == last_keep
    assert [beat.last for beat in result] == [False] * (beats - 1) + [True]
    assert [beat.status for beat in result] == [0] * (beats - 1) + [status]
    assert all(beat.keep == BEAT_BYTES for beat in result[:-1])
    assert all(beat.sequence == 7 for beat in result)


# ---------------------------------------------------------------------------
# Staging overrun
# ---------------------------------------------------------------------------
def boundary_chunk(copy_length):
    """Literal, the copy under test, a long literal, then 1-byte copies in 5-byte tags.

    The payload is 66,452 bytes, so S = 65,428 and the staged region starts at
    W0 = 64. After the copy's tag q = 109, so its output may end at line
    16 * floor((64 + 109) / 16) = 160 and no further.
    """
    rng = random.Random(7)
    block = RawBlock().literal(random_bytes(rng, 100), 2)
    block.copy(1, copy_length, 2)
    block.literal(random_bytes(rng, 65040))
    for _ in range(260):
        block.copy(1000, 1, 4)
    payload = block.payload(preamble_width=3)
    assert len(payload) == 66452
    return payload, bytes(block.output)


@pytest.mark.parametrize("copy_length, status, emitted", [
    (60, 0, 65460), (61, STATUS_OVERRUN, 100), (64, STATUS_OVERRUN, 100)])
def test_staging_rule_boundary(copy_length, status, emitted):
    payload, output = boundary_chunk(copy_length)
    result = single(payload, crc=masked_crc32c(output))
    assert result.status == status
    assert len(result.output) == emitted
    assert result.output == output[:emitted]
    unstaged = single(payload, crc=masked_crc32c(output), staging=False)
    assert (unstaged.status, unstaged.output) == (0, output)


def test_staging_rule_covers_last_staged_element():
    """The check holds for an element whose first byte is staged, even at q = S.

    S = 59,992, W0 = 5,504: the last staged element is a copy ending exactly at
    q = S with output end 65,536, above 16 * floor((W0 + S) / 16) = 65,488, so
    it overruns and emits none of its bytes.
    """
    rng = random.Random(10)
    block = RawBlock().literal(random_bytes(rng, 59702), 2).literal(random_bytes(rng, 10))
    for _ in range(91):
        block.copy(64, 64, 2)
    staged = len(block.payload())
    assert (staged, len(block.output)) == (59992, 65536)
    payload = block.payload() + bytes([0x02, 1, 0]) * 341 + b"\x00"
    assert len(payload) == staged + 1024
    result = single(payload, crc=masked_crc32c(bytes(block.output)))
    assert result.status == STATUS_OVERRUN
    assert result.output == bytes(block.output[:65536 - 64])
    assert (len(result.beats), result.beats[-1].keep) == (1024, 0)


def test_staging_beyond_window():
    """S > 65,536: the staged region is capped at the window and starts at 0."""
    block = gen_cases.long_staged_block()
    payload = block.payload(preamble_width=5)
    assert len(payload) == 67016
    output = bytes(block.output)
    assert single(payload, crc=masked_crc32c(output)).output == output
    assert single(payload, crc=masked_crc32c(output)).status == 0
    late = RawBlock().literal(b"stage", 4)
    for index in range(13400):
        late.copy(1, 1, 4)
    late_payload = late.payload(preamble_width=5)
    result = single(late_payload, crc=masked_crc32c(bytes(late.output)))
    assert (result.status, result.output) == (STATUS_OVERRUN, b"")


def overrun_by_hand(payload, chunk_type=TYPE_COMPRESSED):
    """Independent element walk: (q, output end) pairs and the first overrun."""
    staged = len(payload) - 1024
    base = 65536 - 64 * -(-staged // 64)
    position = 1
    while payload[position - 1] & 0x80:
        position += 1
    produced = 0
    while position < len(payload):
        tag = payload[position]
        if tag & 3 == 0:
            code = tag >> 2
            extra = max(0, code - 59)
            length = (code + 1) if not extra else 1 + int.from_bytes(
                payload[position + 1:position + 1 + extra], "little")
            position += 1 + extra + length
        else:
            width = (0, 2, 3, 5)[tag & 3]
            length = 4 + ((tag >> 2) & 7) if tag & 3 == 1 else 1 + (tag >> 2)
            position += width
        produced += length
        if position < staged and produced > 16 * ((base + position) // 16):
            return True
    return False


@pytest.mark.parametrize("seed", range(12))
def test_staging_rule_against_walk(seed):
    rng = random.Random(50 + seed)
    block = gen_cases.r2_block(seed, rng.randrange(700, 900), rng.randrange(0, 200))
    payload = block.payload()
    result = single(payload, crc=masked_crc32c(bytes(block.output)))
    expected = STATUS_OVERRUN if overrun_by_hand(payload) else 0
    assert result.status == expected
    off = single(payload, crc=masked_crc32c(bytes(block.output)), staging=False)
    assert (off.status, off.output) == (0, bytes(block.output))


def test_r2_cases():
    pairs = gen_cases.r2_reference_pairs()
    assert len(gen_cases.r2_block(pairs, pairs).payload()) < 57344
    assert len(gen_cases.r2_block(pairs + 1, pairs + 1).payload()) >= 57344
    wide = gen_cases.r2_bound_wide(pairs)
    assert gen_cases.staged_status(gen_cases.r2_block(pairs, pairs)) == 0
    assert gen_cases.staged_status(gen_cases.r2_block(pairs, pairs, wide)) == 0
    assert gen_cases.staged_status(gen_cases.r2_block(pairs, pairs, wide + 1)) == STATUS_OVERRUN
    far = gen_cases.r2_block(1007, 600, 600)
    assert gen_cases.staged_status(far) == STATUS_OVERRUN
    off = single(far.payload(), crc=masked_crc32c(bytes(far.output)), staging=False)
    assert (off.status, off.output) == (0, bytes(far.output))


def test_overrun_output_is_prefix():
    far = gen_cases.r2_block(1007, 600, 600)
    result = single(far.payload(), crc=0)
    assert result.status == STATUS_OVERRUN
    assert bytes(far.output).startswith(result.output)
    assert result.beats[-1].status == STATUS_OVERRUN


# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------
def test_skippable_and_identifier_chunks():
    good = compressed_chunk(RawBlock().literal(LITERAL))
    packet = (frame(0xFE, bytes(3)) + good + STREAM_IDENTIFIER + frame(0x80, b"a")
              + padding_chunk(0) + frame(0xFD, bytes(70)) + frame(0xFF, b"other") + good)
    result = run_cluster([packet])
    assert result.parse_errors == 0
    assert [item.output for item in result.results] == [LITERAL, LITERAL]


@pytest.mark.parametrize("tail, reason, ends", [
    (frame(0x02, b"x"), "reserved unskippable type", False),
    (frame(0x7F, b""), "reserved unskippable type", False),
    (bytes([0x00, 3, 0, 0, 1, 2, 3]), "data chunk length below 4", False),
    (bytes([0x01, 0, 0, 0]), "data chunk length below 4", False),
    (bytes([0x00, 0x20, 0]), "truncated header", True),
    (bytes([0x01, 0x10, 0, 0, 1, 2]), "truncated checksum", True),
    (bytes([0xFE, 100, 0, 0]) + bytes(99), "truncated skippable chunk", True),
])
def test_parse_errors(tail, reason, ends):
    good = compressed_chunk(RawBlock().literal(LITERAL))
    first = good + tail if ends else good + tail + good
    result = run_cluster([first, good])
    assert result.parse_errors == 1
    assert result.parse_error_reasons == [reason]
    assert [item.sequence for item in result.results] == [0, 1]
    assert all(item.status == 0 for item in result.results)


def test_truncated_payload_keeps_whole_beats():
    data = structured(random.Random(9), 40000)
    chunk = compressed_chunk(RawBlock().literal(data[:30000]).long_copy(30000, 10000))
    for kept in (0, 50, 64, 130, 1000, 10000):
        parsed = parse_packet(chunk[:8 + kept])
        assert not parsed.parse_error
        item = parsed.chunks[0]
        assert item.aborted and len(item.payload) == kept - kept % 64
        result = decode_chunk(item)
        assert result.status == STATUS_FORMAT
        received = len(item.payload)
        assert result.output == data[:max(0, received - 6)]
        kinds = [kind for kind, _ in engine_beats([item])]
        assert kinds == ["descriptor"] + ["data"] * (received // 64) + ["abort"]
    uncompressed = uncompressed_chunk(data[:3000])
    result = decode_chunk(parse_packet(uncompressed[:8 + 130]).chunks[0])
    assert (result.status, result.output, len(result.beats)) == (STATUS_FORMAT, data[:128], 3)


def test_sequence_wraps():
    good = compressed_chunk(RawBlock().literal(LITERAL))
    result = run_cluster([good * 3], first_sequence=65535)
    assert [item.sequence for item in result.results] == [65535, 0, 1]


def test_ingress_beats():
    beats = ingress_beats([bytes(130), b"", bytes(64)])
    assert [(len(data), last) for data, last in beats] == [
        (64, False), (64, False), (2, True), (0, True), (64, True)]


def test_descriptor_fields():
    item = Chunk(0xBEEF, TYPE_UNCOMPRESSED, 0x123456, 0x89ABCDEF, b"", False, True)
    value = item.descriptor()
    assert value & 0xFF == 1
    assert (value >> 8) & 0xFFFFFF == 0x123456
    assert (value >> 32) & 0xFFFF == 0xBEEF
    assert (value >> 48) & 0xFFFFFFFF == 0x89ABCDEF
    assert value >> 80 == 1


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------
def test_case_files_match_generator(tmp_path):
    """The committed cases are exactly what the generator writes, and decode back."""
    for case in gen_cases.build_cases():
        case.write(tmp_path)
    gen_cases.case_engine_sequence(tmp_path)
    committed = Path(__file__).resolve().parent / "cases"
    written = sorted(path.name for path in tmp_path.glob("*.hex"))
    assert written == sorted(path.name for path in committed.glob("*.hex"))
    for name in written:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
    total = sum(path.stat().st_size for path in committed.glob("*.hex"))
    assert total < 20 * 1024 * 1024


def test_case_files_decode(tmp_path):
    case = gen_cases.case_errors_truncated()
    case.write(tmp_path)
    result = run_cluster(case.packets)
    words = read_hex(tmp_path / "errors_truncated.egress.hex")
    outputs = {}
    statuses = {}
    for word in words:
        sequence, status, last, data = split_egress_word(word)
        outputs[sequence] = outputs.get(sequence, b"") + data
        if last:
            statuses[sequence] = status
    assert outputs == {item.sequence: item.output for item in result.results}
    assert statuses == {item.sequence: item.status for item in result.results}
    meta = read_hex(tmp_path / "errors_truncated.meta.hex")
    assert meta[1] == len(words)
    assert meta[4] == result.bytes_out
    ingress = read_hex(tmp_path / "errors_truncated.ingress.hex")
    rebuilt = []
    packet = b""
    for word in ingress:
        keep = bin((word >> 512) & ((1 << 64) - 1)).count("1")
        packet += (word & ((1 << 512) - 1)).to_bytes(64, "little")[:keep]
        if (word >> 576) & 1:
            rebuilt.append(packet)
            packet = b""
    assert rebuilt == case.packets
    first_line = (tmp_path / "errors_truncated.engine.hex").read_text().splitlines()[0]
    assert first_line.startswith("// generated by tests/gen_cases.py")


def test_corrupted_case_is_detected(tmp_path):
    """A flipped data bit in an expected file no longer matches the model."""
    case = gen_cases.case_copy_latency()
    case.write(tmp_path)
    path = tmp_path / "copy_latency.egress.hex"
    lines = path.read_text().splitlines()
    lines[1] = lines[1][:-1] + format(int(lines[1][-1], 16) ^ 1, "x")
    path.write_text("\n".join(lines) + "\n")
    first = split_egress_word(read_hex(path)[0])[3]
    expected = run_cluster(case.packets).results[0].output[:64]
    assert first != expected


def test_varint_helper():
    assert varint(0) == b"\x00"
    assert varint(65536) == b"\x80\x80\x04"
    assert varint(19, 5) == b"\x93\x80\x80\x80\x00"
    assert data_chunk(TYPE_COMPRESSED, b"", 0) == b"\x00\x04\x00\x00\x00\x00\x00\x00"
