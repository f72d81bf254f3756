# ---------------------------------------------------------------------------
# dcmp_model.py    Reference model of the decompression cluster
# ---------------------------------------------------------------------------
"""Chunk parser, engine and egress beat format of the decompression cluster.

The model works on whole packets (one framing-format stream each, as delimited
by s_axis_tlast) and returns, for every data chunk, the egress beats that the
cluster must send, in sequence order, together with the parse error count.
"""

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------
MAX_CHUNK_BYTES = 65536
WINDOW_BYTES    = 65536
TAIL_BYTES      = 1024
BEAT_BYTES      = 64
LINE_BYTES      = 16
CRC_BYTES       = 4
HEADER_BYTES    = 4

TYPE_COMPRESSED   = 0x00
TYPE_UNCOMPRESSED = 0x01
TYPE_PADDING      = 0xFE
TYPE_STREAM_ID    = 0xFF

STATUS_CRC     = 1
STATUS_FORMAT  = 2
STATUS_OVERRUN = 4

SEQUENCE_MODULUS = 1 << 16

# ---------------------------------------------------------------------------
# Masked CRC-32C
# ---------------------------------------------------------------------------
def _crc32c_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0x82F63B78
            else:
                value >>= 1
        table.append(value)
    return table


_CRC_TABLE = _crc32c_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    table = _CRC_TABLE
    for byte in data:
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def mask_crc(crc):
    rotated = ((crc >> 15) | (crc << 17)) & 0xFFFFFFFF
    return (rotated + 0xA282EAD8) & 0xFFFFFFFF


def masked_crc32c(data):
    return mask_crc(crc32c(data))


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
@dataclass
class Chunk:
    """One data chunk as the parser hands it to an engine."""
    sequence: int
    chunk_type: int
    length: int
    stored_crc: int
    payload: bytes
    aborted: bool = False
    staging: bool = True

    @property
    def payload_length(self):
        return self.length - CRC_BYTES

    def descriptor(self):
        value = self.chunk_type & 0xFF
        value |= (self.length & 0xFFFFFF) << 8
        value |= (self.sequence & 0xFFFF) << 32
        value |= (self.stored_crc & 0xFFFFFFFF) << 48
        value |= int(self.staging) << 80
        return value

    def data_beats(self):
        """Payload bytes of every data beat sent to the engine."""
        return [self.payload[start:start + BEAT_BYTES]
                for start in range(0, len(self.payload), BEAT_BYTES)]


@dataclass
class Beat:
    """One 64-byte egress beat; keep is the number of valid bytes."""
    sequence: int
    data: bytes
    last: bool
    status: int

    @property
    def keep(self):
        return len(self.data)


@dataclass
class ChunkResult:
    sequence: int
    output: bytes
    status: int
    beats: list


@dataclass
class PacketResult:
    chunks: list
    parse_error: bool
    error_reason: str = ""


@dataclass
class ClusterResult:
    chunks: list = field(default_factory=list)
    results: list = field(default_factory=list)
    parse_errors: int = 0
    parse_error_reasons: list = field(default_factory=list)
    bytes_in: int = 0

    def by_sequence(self):
        return {result.sequence: result for result in self.results}

    @property
    def beats(self):
        return [beat for result in self.results for beat in result.beats]

    @property
    def bytes_out(self):
        return sum(len(result.output) for result in self.results)

    @property
    def errors(self):
        failed = sum(1 for result in self.results if result.status)
        return self.parse_errors + failed


# ---------------------------------------------------------------------------
# Chunk parser
# ---------------------------------------------------------------------------
def parse_packet(packet, first_sequence=0, staging=True):
    """Split one packet into data chunks; stop at the first parse error.

    A truncated data chunk keeps only its whole 64-byte payload beats, because
    the distribution bus carries no byte count and a partial beat cut short by
    tlast is dropped before the abort beat.
    """
    chunks = []
    sequence = first_sequence
    position = 0
    size = len(packet)
    while position < size:
        if size - position < HEADER_BYTES:
            return PacketResult(chunks, True, "truncated header")
        chunk_type = packet[position]
        length = int.from_bytes(packet[position + 1:position + 4], "little")
        body = position + HEADER_BYTES

        if chunk_type in (TYPE_COMPRESSED, TYPE_UNCOMPRESSED):
            if length < CRC_BYTES:
                return PacketResult(chunks, True, "data chunk length below 4")
            if size - body < CRC_BYTES:
                return PacketResult(chunks, True, "truncated checksum")
            stored_crc = int.from_bytes(packet[body:body + CRC_BYTES], "little")
            payload_start = body + CRC_BYTES
            payload_length = length - CRC_BYTES
            received = min(payload_length, size - payload_start)
            aborted = received < payload_length
            if aborted:
                received -= received % BEAT_BYTES
            payload = bytes(packet[payload_start:payload_start + received])
            chunks.append(Chunk(sequence % SEQUENCE_MODULUS, chunk_type, length,
                                stored_crc, payload, aborted, staging))
            sequence += 1
            if aborted:
                return PacketResult(chunks, False)
            position = payload_start + payload_length
        elif chunk_type >= 0x80:
            if size - body < length:
                return PacketResult(chunks, True, "truncated skippable chunk")
            position = body + length
        else:
            return PacketResult(chunks, True, "reserved unskippable type")
    return PacketResult(chunks, False)


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------
class _Stop(Exception):
    def __init__(self, status, at_end=False):
        super().__init__(status)
        self.status = status
        self.at_end = at_end


class _StagingCheck:
    """Staging overrun rule: output may not reach the line of an unparsed staged byte."""

    def __init__(self, payload_length, enabled):
        staged = payload_length - TAIL_BYTES if enabled else 0
        self.placed = min(staged, WINDOW_BYTES)
        beats = -(-self.placed // BEAT_BYTES) if self.placed > 0 else 0
        self.base = WINDOW_BYTES - BEAT_BYTES * beats

    # Checked for an element whose first byte is staged, against the line
    # of the payload offset just after the element's own input.
    def overrun(self, first, parsed, output_end):
        if first >= self.placed:
            return False
        line_start = LINE_BYTES * ((self.base + parsed) // LINE_BYTES)
        return output_end > line_start


def _read_preamble(payload, limit):
    """Uncompressed length varint: at most 5 bytes."""
    value = 0
    for index in range(5):
        if index >= limit:
            raise _Stop(STATUS_FORMAT)
        byte = payload[index]
        value |= (byte & 0x7F) << (7 * index)
        if not byte & 0x80:
            return value, index + 1
    raise _Stop(STATUS_FORMAT)


def _copy(output, offset, length):
    start = len(output) - offset
    if offset >= length:
        output += output[start:start + length]
        return
    pattern = bytes(output[start:])
    repeats = -(-length // offset)
    output += (pattern * repeats)[:length]


def _decode_compressed(chunk, output):
    declared = chunk.payload_length
    received = len(chunk.payload)
    payload = chunk.payload
    staging = _StagingCheck(declared, chunk.staging)

    limit = min(declared, received)
    expected, position = _read_preamble(payload, limit)
    if expected > MAX_CHUNK_BYTES:
        raise _Stop(STATUS_FORMAT)

    while position < declared:
        if position >= received:
            raise _Stop(STATUS_FORMAT)
        tag = payload[position]
        kind = tag & 3
        produced = len(output)

        # literal
        if kind == 0:
            code = tag >> 2
            extra = code - 59 if code >= 60 else 0
            tag_length = 1 + extra
            if position + tag_length > declared:
                raise _Stop(STATUS_FORMAT)
            if position + tag_length > received:
                raise _Stop(STATUS_FORMAT)
            if extra:
                length = 1 + int.from_bytes(payload[position + 1:position + tag_length], "little")
            else:
                length = code + 1
            data_start = position + tag_length
            data_end = data_start + length
            if data_end > declared:
                raise _Stop(STATUS_FORMAT)
            if produced + length > expected:
                raise _Stop(STATUS_FORMAT)
            if staging.overrun(position, data_end, produced + length):
                raise _Stop(STATUS_OVERRUN)
            if data_end > received:
                output += payload[data_start:received]
                raise _Stop(STATUS_FORMAT)
            output += payload[data_start:data_end]
            position = data_end
            continue

        # copy
        tag_length = (0, 2, 3, 5)[kind]
        if position + tag_length > declared:
            raise _Stop(STATUS_FORMAT)
        if position + tag_length > received:
            raise _Stop(STATUS_FORMAT)
        if kind == 1:
            length = 4 + ((tag >> 2) & 7)
            offset = ((tag >> 5) << 8) | payload[position + 1]
        else:
            length = 1 + (tag >> 2)
            offset = int.from_bytes(payload[position + 1:position + tag_length], "little")
        if offset == 0 or offset > produced:
            raise _Stop(STATUS_FORMAT)
        if produced + length > expected:
            raise _Stop(STATUS_FORMAT)
        first = position
        position += tag_length
        if staging.overrun(first, position, produced + length):
            raise _Stop(STATUS_OVERRUN)
        _copy(output, offset, length)

    # Elements that end at the payload end short of the preamble fail no
    # element, so the status goes on the beat with the last byte.
    if len(output) != expected:
        raise _Stop(STATUS_FORMAT, at_end=True)


def _decode_uncompressed(chunk, output):
    if chunk.payload_length > MAX_CHUNK_BYTES:
        raise _Stop(STATUS_FORMAT)
    output += chunk.payload
    if chunk.aborted:
        raise _Stop(STATUS_FORMAT)


def egress_beats(sequence, output, status, at_end=False):
    """Pack output bytes into beats; the last beat carries the status.

    On a format error or overrun whose emitted bytes fill whole beats (none
    included), the status goes on an extra beat with no bytes, because the
    full beats may already have left before the error was found. A chunk
    that ends short of its preamble (at_end) keeps the status on the beat
    with its last byte.
    """
    beats = [Beat(sequence, bytes(output[start:start + BEAT_BYTES]), False, 0)
             for start in range(0, len(output), BEAT_BYTES)]
    stopped = status & (STATUS_FORMAT | STATUS_OVERRUN) and not at_end
    if not beats or (stopped and len(output) % BEAT_BYTES == 0):
        beats.append(Beat(sequence, b"", False, 0))
    beats[-1].last = True
    beats[-1].status = status
    return beats


def decode_chunk(chunk):
    """Engine result for one chunk: output bytes, status and egress beats."""
    output = bytearray()
    status = 0
    at_end = False
    try:
        if chunk.chunk_type == TYPE_COMPRESSED:
            _decode_compressed(chunk, output)
        else:
            _decode_uncompressed(chunk, output)
    except _Stop as stop:
        status = stop.status
        at_end = stop.at_end
    if status == 0 and masked_crc32c(output) != chunk.stored_crc:
        status = STATUS_CRC
    output = bytes(output)
    return ChunkResult(chunk.sequence, output, status,
                       egress_beats(chunk.sequence, output, status, at_end))


# ---------------------------------------------------------------------------
# Cluster
# ---------------------------------------------------------------------------
def run_cluster(packets, staging=True, first_sequence=0):
    """Expected cluster result for a list of ingress packets."""
    result = ClusterResult()
    sequence = first_sequence
    for packet in packets:
        result.bytes_in += len(packet)
        parsed = parse_packet(packet, sequence, staging)
        sequence += len(parsed.chunks)
        result.chunks.extend(parsed.chunks)
        if parsed.parse_error:
            result.parse_errors += 1
            result.parse_error_reasons.append(parsed.error_reason)
    result.results = [decode_chunk(chunk) for chunk in result.chunks]
    return result


def run_engine(chunks):
    """Expected engine result for chunks given directly by descriptor."""
    return [decode_chunk(chunk) for chunk in chunks]


# ---------------------------------------------------------------------------
# Beat streams
# ---------------------------------------------------------------------------
def ingress_beats(packets):
    """(data, last) per ingress beat: 64 bytes a beat, the last one partial."""
    beats = []
    for packet in packets:
        if not packet:
            beats.append((b"", True))
            continue
        for start in range(0, len(packet), BEAT_BYTES):
            piece = bytes(packet[start:start + BEAT_BYTES])
            beats.append((piece, start + BEAT_BYTES >= len(packet)))
    return beats


ENGINE_DATA       = "data"
ENGINE_DESCRIPTOR = "descriptor"
ENGINE_ABORT      = "abort"


def engine_beats(chunks):
    """(kind, value) per engine beat: descriptor, data beats, abort beat."""
    beats = []
    for chunk in chunks:
        beats.append((ENGINE_DESCRIPTOR, chunk.descriptor()))
        for piece in chunk.data_beats():
            beats.append((ENGINE_DATA, int.from_bytes(piece, "little")))
        if chunk.aborted:
            beats.append((ENGINE_ABORT, 0))
    return beats
