// ---------------------------------------------------------------------------
// dcmp_tb_pkg.sv    Stream builders and egress checker for the testbenches
// ---------------------------------------------------------------------------

package dcmp_tb_pkg;

  // Must equal the PARSE_WIDTH default of dcmp_engine; change both together
  localparam int PARSE_WIDTH = 8;

  localparam int BEAT_BYTES   = 64;
  localparam int WINDOW_BYTES = 65536;
  localparam int TAIL_BYTES   = 1024;
  localparam int LINE_BYTES   = 16;

  // Status bits of the last beat
  localparam logic [2:0] STATUS_CRC     = 3'b001;
  localparam logic [2:0] STATUS_FORMAT  = 3'b010;
  localparam logic [2:0] STATUS_OVERRUN = 3'b100;

  // Framing chunk types
  localparam logic [7:0] TYPE_COMPRESSED   = 8'h00;
  localparam logic [7:0] TYPE_UNCOMPRESSED = 8'h01;
  localparam logic [7:0] TYPE_PADDING      = 8'hFE;
  localparam logic [7:0] TYPE_IDENTIFIER   = 8'hFF;

  typedef byte unsigned byte_queue_t[$];

  typedef struct packed {
    logic [2:0]   status;
    logic         last;
    logic [63:0]  keep;
    logic [511:0] data;
  } beat_t;

  // Engine beat as the engine case file holds it: {abort, desc, data}
  typedef logic [513:0] engine_beat_t;

  // Ingress beat as the ingress case file holds it: {tlast, tkeep, tdata}
  typedef logic [576:0] ingress_beat_t;

  // ------------------------------------------------------------------------
  // CRC-32C
  // ------------------------------------------------------------------------

  function automatic logic [31:0] crc32c_update(logic [31:0] crc, logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] masked_crc32c(ref byte unsigned data[$], input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < length; index++) begin
      crc = crc32c_update(crc, data[index]);
    end
    crc = ~crc;
    return {crc[14:0], crc[31:15]} + 32'hA282EAD8;
  endfunction

  // ------------------------------------------------------------------------
  // Expected beats of one chunk result
  // ------------------------------------------------------------------------

  // The produced bytes in full beats, the last beat partial or, for no
  // bytes, a single beat with keep all low; status on the last beat only.
  // A chunk stopped by an element's error after whole beats ends with an
  // added beat that carries no bytes.
  function automatic void result_beats(ref byte unsigned data[$], input int length,
                                       input logic [2:0] status, input bit stopped,
                                       ref beat_t beats[$]);
    beat_t beat;
    int count;
    beats.delete();
    count = (length + BEAT_BYTES - 1) / BEAT_BYTES;
    if (count == 0 || (stopped && length % BEAT_BYTES == 0)) begin
      count++;
    end
    for (int beat_index = 0; beat_index < count; beat_index++) begin
      beat = '0;
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        int position;
        position = beat_index * BEAT_BYTES + lane;
        if (position < length) begin
          beat.data[8*lane +: 8] = data[position];
          beat.keep[lane] = 1'b1;
        end
      end
      beat.last = (beat_index == count - 1);
      beat.status = beat.last ? status : 3'b000;
      beats.push_back(beat);
    end
  endfunction

  typedef class expected_chunk;

  // ------------------------------------------------------------------------
  // Snappy chunk builder
  // ------------------------------------------------------------------------

  class snappy_chunk;
    logic [7:0]   kind;
    logic [15:0]  sequence_number;
    logic         staging;
    byte unsigned body[$];
    byte unsigned payload[$];
    byte unsigned produced[$];
    byte unsigned pad[$];
    logic [31:0]  stored_crc;
    logic [2:0]   status;
    int           good_length;
    bit           failed;
    bit           crc_corrupt;
    int           abort_beats;
    int           preamble_length;
    bit           ends_with_last_byte;
    bit           abort_prefix;

    // Element boundaries, body offsets until finish() adds the preamble
    int element_input_start[$];
    int element_input_end[$];
    int element_output_start[$];
    int element_output_end[$];
    int element_data_start[$];
    int failing_element;

    function new(logic [7:0] chunk_kind = TYPE_COMPRESSED);
      kind = chunk_kind;
      sequence_number = 16'h0;
      staging = 1'b0;
      stored_crc = 32'h0;
      status = 3'b000;
      good_length = 0;
      failed = 1'b0;
      crc_corrupt = 1'b0;
      abort_beats = -1;
      preamble_length = 0;
      ends_with_last_byte = 1'b0;
      abort_prefix = 1'b0;
      failing_element = -1;
    endfunction

    function snappy_chunk clone();
      snappy_chunk other;
      other = new(kind);
      other.sequence_number = sequence_number;
      other.staging = staging;
      other.body = body;
      other.payload = payload;
      other.produced = produced;
      other.pad = pad;
      other.stored_crc = stored_crc;
      other.status = status;
      other.good_length = good_length;
      other.failed = failed;
      other.crc_corrupt = crc_corrupt;
      other.abort_beats = abort_beats;
      other.preamble_length = preamble_length;
      other.ends_with_last_byte = ends_with_last_byte;
      other.abort_prefix = abort_prefix;
      other.element_input_start = element_input_start;
      other.element_input_end = element_input_end;
      other.element_output_start = element_output_start;
      other.element_output_end = element_output_end;
      other.element_data_start = element_data_start;
      other.failing_element = failing_element;
      return other;
    endfunction

    function automatic byte unsigned random_byte();
      return byte'($urandom_range(255, 0));
    endfunction

    function void mark_error(logic [2:0] bits);
      if (!failed) begin
        failed = 1'b1;
        good_length = produced.size();
        failing_element = element_input_start.size();
        status = bits;
      end
    endfunction

    function void open_element();
      element_input_start.push_back(body.size());
      element_output_start.push_back(produced.size());
      element_data_start.push_back(-1);
    endfunction

    function void close_element();
      element_input_end.push_back(body.size());
      element_output_end.push_back(produced.size());
    endfunction

    // Literal of the given bytes; extra = 0..4 length bytes after the tag,
    // -1 for the shortest encoding
    function void literal_bytes(byte_queue_t data, int extra = -1);
      int length_minus_one;
      length_minus_one = data.size() - 1;
      if (extra < 0) begin
        if (length_minus_one < 60) extra = 0;
        else if (length_minus_one < 256) extra = 1;
        else if (length_minus_one < 65536) extra = 2;
        else if (length_minus_one < 16777216) extra = 3;
        else extra = 4;
      end
      open_element();
      if (extra == 0) begin
        body.push_back(byte'(length_minus_one << 2));
      end
      else begin
        body.push_back(byte'((59 + extra) << 2));
        for (int index = 0; index < extra; index++) begin
          body.push_back(byte'(length_minus_one >> (8 * index)));
        end
      end
      element_data_start[element_data_start.size() - 1] = body.size();
      foreach (data[index]) begin
        body.push_back(data[index]);
        produced.push_back(data[index]);
      end
      close_element();
    endfunction

    function void literal(int length, int extra = -1);
      byte_queue_t data;
      for (int index = 0; index < length; index++) begin
        data.push_back(random_byte());
      end
      literal_bytes(data, extra);
    endfunction

    // Copy with a 1-, 2- or 4-byte offset field; an offset of 0 or beyond
    // the bytes produced is a format error at this element
    function void copy(int offset, int length, int offset_bytes = 2);
      if (length < 1 || length > 64 || (offset_bytes == 1 && (length < 4 || length > 11 || offset > 2047))) begin
        $fatal(1, "bench: no copy tag of length %0d and offset %0d with a %0d-byte offset", length, offset, offset_bytes);
      end
      if (offset == 0 || offset > produced.size()) begin
        mark_error(STATUS_FORMAT);
      end
      open_element();
      if (offset_bytes == 1) begin
        body.push_back(byte'(8'h01 | ((length - 4) << 2) | ((offset >> 8) << 5)));
        body.push_back(byte'(offset));
      end
      else if (offset_bytes == 2) begin
        body.push_back(byte'(8'h02 | ((length - 1) << 2)));
        body.push_back(byte'(offset));
        body.push_back(byte'(offset >> 8));
      end
      else begin
        body.push_back(byte'(8'h03 | ((length - 1) << 2)));
        for (int index = 0; index < 4; index++) begin
          body.push_back(byte'(offset >> (8 * index)));
        end
      end
      if (!failed) begin
        for (int index = 0; index < length; index++) begin
          produced.push_back(produced[produced.size() - offset]);
        end
      end
      close_element();
    endfunction

    // Bytes appended to the body without decoding them
    function void raw(byte_queue_t data);
      foreach (data[index]) begin
        body.push_back(data[index]);
      end
    endfunction

    // Uncompressed chunk payload
    function void uncompressed(int length);
      kind = TYPE_UNCOMPRESSED;
      for (int index = 0; index < length; index++) begin
        byte unsigned value;
        value = random_byte();
        body.push_back(value);
        produced.push_back(value);
      end
    endfunction

    // Builds the payload; preamble < 0 takes the number of bytes produced,
    // and a non-empty preamble_bytes replaces the varint as it stands
    function void finish(longint preamble = -1, byte_queue_t preamble_bytes = {});
      byte_queue_t header;
      longint value;
      payload.delete();
      if (kind == TYPE_COMPRESSED) begin
        if (preamble_bytes.size() > 0) begin
          header = preamble_bytes;
        end
        else begin
          value = (preamble < 0) ? produced.size() : preamble;
          do begin
            header.push_back(byte'((value & 127) | ((value > 127) ? 128 : 0)));
            value = value >> 7;
          end while (value != 0);
        end
        preamble_length = header.size();
        foreach (header[index]) payload.push_back(header[index]);
      end
      foreach (body[index]) payload.push_back(body[index]);
      foreach (element_input_start[index]) begin
        element_input_start[index] += preamble_length;
        element_input_end[index] += preamble_length;
        if (element_data_start[index] >= 0) element_data_start[index] += preamble_length;
      end
      if (!crc_corrupt) begin
        stored_crc = masked_crc32c(produced, produced.size());
      end

      // Output against the preamble: an element that would pass it fails,
      // a shortfall fails at the payload end
      if (kind == TYPE_COMPRESSED && preamble_bytes.size() == 0 && preamble >= 0) begin
        if (preamble > WINDOW_BYTES) begin
          failed = 1'b0;
          mark_error(STATUS_FORMAT);
          good_length = 0;
          failing_element = 0;
        end
        else begin
          for (int element = 0; element < element_output_end.size(); element++) begin
            if (failed && element >= failing_element) break;
            if (element_output_end[element] > preamble) begin
              failed = 1'b0;
              mark_error(STATUS_FORMAT);
              good_length = element_output_start[element];
              failing_element = element;
              break;
            end
          end
          if (!failed && produced.size() != preamble) begin
            mark_error(STATUS_FORMAT);
            ends_with_last_byte = 1'b1;
          end
        end
      end
    endfunction

    // Payload cut after whole beats by an abort beat: complete elements
    // decode, a literal whose tag arrived gives its received bytes
    function void abort_after(int beats);
      int received;
      abort_beats = beats;
      received = beats * BEAT_BYTES;
      if (received >= payload.size()) begin
        abort_beats = -1;
        return;
      end
      // An earlier error found within the received bytes keeps its outcome
      if (failed && kind == TYPE_UNCOMPRESSED) return;
      if (failed && failing_element >= 0 && failing_element < element_input_start.size() &&
          element_input_end[failing_element] <= received) return;
      failed = 1'b1;
      status = STATUS_FORMAT;
      ends_with_last_byte = 1'b0;
      abort_prefix = 1'b1;
      if (kind == TYPE_UNCOMPRESSED) begin
        good_length = received;
        return;
      end
      good_length = 0;
      if (received < preamble_length) return;
      for (int element = 0; element < element_input_start.size(); element++) begin
        if (element_input_end[element] <= received) begin
          good_length = element_output_end[element];
        end
        else begin
          if (element_data_start[element] >= 0 && element_data_start[element] <= received) begin
            good_length = element_output_start[element] + received - element_data_start[element];
          end
          return;
        end
      end
    endfunction

    function void corrupt_crc();
      crc_corrupt = 1'b1;
      stored_crc = masked_crc32c(produced, produced.size()) ^ 32'h0000_0100;
    endfunction

    // Payload length check of uncompressed chunks, at the descriptor
    function void check_uncompressed_length();
      if (kind == TYPE_UNCOMPRESSED && payload.size() > WINDOW_BYTES) begin
        mark_error(STATUS_FORMAT);
        good_length = 0;
      end
    endfunction

    // Staging overrun rule, evaluated at each element's issue
    function void apply_staging_rule();
      int staged;
      int staged_window;
      int window_start;
      int parsed;
      int last_element;
      if (!staging || kind != TYPE_COMPRESSED) return;
      staged = payload.size() - TAIL_BYTES;
      if (staged <= 0) return;
      staged_window = (staged > WINDOW_BYTES) ? WINDOW_BYTES : staged;
      window_start = WINDOW_BYTES - BEAT_BYTES * ((staged_window + BEAT_BYTES - 1) / BEAT_BYTES);
      last_element = failed ? failing_element - 1 : element_input_start.size() - 1;
      for (int element = 0; element <= last_element && element < element_input_start.size(); element++) begin
        parsed = element_input_end[element];
        if (element_input_start[element] < staged_window &&
            element_output_end[element] > LINE_BYTES * ((window_start + parsed) / LINE_BYTES)) begin
          failed = 1'b1;
          failing_element = element;
          good_length = element_output_start[element];
          status = STATUS_OVERRUN;
          ends_with_last_byte = 1'b0;
          return;
        end
      end
    endfunction

    function logic [2:0] result_status();
      if (failed) return status;
      if (crc_corrupt) return STATUS_CRC;
      return 3'b000;
    endfunction

    function int result_length();
      return failed ? good_length : produced.size();
    endfunction

    function void expected_beats(ref beat_t beats[$]);
      result_beats(produced, result_length(), result_status(), failed && !ends_with_last_byte, beats);
    endfunction

    function expected_chunk expected();
      expected_chunk chunk;
      beat_t beats[$];
      chunk = new(sequence_number);
      if (abort_prefix) begin
        result_beats(produced, result_length(), result_status(), 1'b1, beats);
        chunk.prefix = 1'b1;
        chunk.limit = result_length();
      end
      else begin
        expected_beats(beats);
      end
      foreach (beats[index]) chunk.add_beat(beats[index]);
      return chunk;
    endfunction

    function int length_field();
      return payload.size() + 4;
    endfunction

    // Descriptor, data and abort beats as the engine receives them; bytes
    // past the payload end in the last beat come from pad, else zero
    function void engine_beats(ref engine_beat_t beats[$]);
      logic [511:0] data;
      int count;
      data = '0;
      data[7:0] = kind;
      data[31:8] = length_field();
      data[47:32] = sequence_number;
      data[79:48] = stored_crc;
      data[80] = staging;
      beats.push_back({1'b0, 1'b1, data});
      count = (payload.size() + BEAT_BYTES - 1) / BEAT_BYTES;
      for (int beat_index = 0; beat_index < count; beat_index++) begin
        if (beat_index == abort_beats) begin
          beats.push_back({1'b1, 1'b0, 512'h0});
          return;
        end
        data = '0;
        for (int lane = 0; lane < BEAT_BYTES; lane++) begin
          int position;
          position = beat_index * BEAT_BYTES + lane;
          if (position < payload.size()) begin
            data[8*lane +: 8] = payload[position];
          end
          else if (position - payload.size() < pad.size()) begin
            data[8*lane +: 8] = pad[position - payload.size()];
          end
        end
        beats.push_back({1'b0, 1'b0, data});
      end
    endfunction

    // Header, stored CRC and payload as the framing format carries them
    function void frame(ref byte unsigned bytes[$]);
      int length;
      length = length_field();
      bytes.push_back(kind);
      bytes.push_back(byte'(length));
      bytes.push_back(byte'(length >> 8));
      bytes.push_back(byte'(length >> 16));
      for (int index = 0; index < 4; index++) begin
        bytes.push_back(byte'(stored_crc >> (8 * index)));
      end
      foreach (payload[index]) bytes.push_back(payload[index]);
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Chunk factories
  // ------------------------------------------------------------------------

  // Mixed elements over the given output length, copies at random offsets
  function automatic snappy_chunk random_compressed(int output_length, int max_offset = 65535);
    snappy_chunk chunk;
    int remaining;
    chunk = new(TYPE_COMPRESSED);
    remaining = output_length;
    while (remaining > 0) begin
      int produced;
      int choice;
      produced = chunk.produced.size();
      choice = $urandom_range(9, 0);
      if (produced < 4 || choice < 3) begin
        int length;
        length = $urandom_range((remaining < 80) ? remaining : 80, 1);
        chunk.literal(length);
        remaining -= length;
      end
      else begin
        int length;
        int offset;
        int limit;
        limit = (produced < max_offset) ? produced : max_offset;
        length = $urandom_range((remaining < 64) ? remaining : 64, 1);
        if (choice < 6) begin
          offset = $urandom_range((limit < 16) ? limit : 16, 1);
        end
        else begin
          offset = $urandom_range(limit, 1);
        end
        if (length >= 4 && length <= 11 && offset < 2048 && choice == 9) begin
          chunk.copy(offset, length, 1);
        end
        else if (choice == 8) begin
          chunk.copy(offset, length, 4);
        end
        else begin
          chunk.copy(offset, length, 2);
        end
        remaining -= length;
      end
    end
    chunk.finish();
    return chunk;
  endfunction

  function automatic snappy_chunk random_uncompressed(int output_length);
    snappy_chunk chunk;
    chunk = new(TYPE_UNCOMPRESSED);
    chunk.uncompressed(output_length);
    chunk.finish();
    return chunk;
  endfunction

  // Run of copies at one offset after a literal of that many bytes
  function automatic snappy_chunk offset_run(int offset, int output_length);
    snappy_chunk chunk;
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(offset);
    while (!chunk.failed && chunk.produced.size() < output_length) begin
      int length;
      length = output_length - chunk.produced.size();
      if (length > 64) length = 64;
      chunk.copy(offset, length, 2);
    end
    chunk.finish();
    return chunk;
  endfunction

  // ------------------------------------------------------------------------
  // Framing-format packets
  // ------------------------------------------------------------------------

  class framing_packet;
    byte unsigned bytes[$];
    snappy_chunk chunks[$];
    int chunk_starts[$];
    int parse_errors;

    function new();
      parse_errors = 0;
    endfunction

    function void identifier();
      byte_queue_t name;
      name = '{8'h73, 8'h4E, 8'h61, 8'h50, 8'h70, 8'h59};
      bytes.push_back(TYPE_IDENTIFIER);
      bytes.push_back(8'h06);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      foreach (name[index]) bytes.push_back(name[index]);
    endfunction

    // Padding, or any skippable type 0x80..0xfd
    function void skippable(logic [7:0] kind, int length);
      bytes.push_back(kind);
      bytes.push_back(byte'(length));
      bytes.push_back(byte'(length >> 8));
      bytes.push_back(byte'(length >> 16));
      for (int index = 0; index < length; index++) begin
        bytes.push_back(byte'($urandom_range(255, 0)));
      end
    endfunction

    // The chunk's staging bit must be set before it is added
    function void data_chunk(snappy_chunk chunk);
      chunk.apply_staging_rule();
      chunk_starts.push_back(bytes.size());
      chunk.frame(bytes);
      chunks.push_back(chunk);
    endfunction

    // Packet cut after `length` bytes: a data chunk cut in its payload gets
    // an abort after its whole received beats, one cut in its header or CRC
    // is a parse error, and later chunks never arrive
    function void truncate(int length);
      snappy_chunk kept[$];
      while (bytes.size() > length) void'(bytes.pop_back());
      foreach (chunks[index]) begin
        int start;
        start = chunk_starts[index];
        if (length <= start) break;
        if (length < start + 8) begin
          parse_errors++;
          break;
        end
        if (length < start + 8 + chunks[index].payload.size()) begin
          chunks[index].abort_after((length - start - 8) / BEAT_BYTES);
          kept.push_back(chunks[index]);
          break;
        end
        kept.push_back(chunks[index]);
      end
      chunks = kept;
    endfunction

    // A header that the parser must reject; the rest of the packet is dropped
    function void bad_header(logic [7:0] kind, int length);
      bytes.push_back(kind);
      bytes.push_back(byte'(length));
      bytes.push_back(byte'(length >> 8));
      bytes.push_back(byte'(length >> 16));
      parse_errors++;
    endfunction

    function void raw(byte_queue_t data);
      foreach (data[index]) bytes.push_back(data[index]);
    endfunction

    // Ingress beats, every beat full but the last
    function void beats(ref ingress_beat_t result[$]);
      int count;
      count = (bytes.size() + BEAT_BYTES - 1) / BEAT_BYTES;
      if (count == 0) begin
        result.push_back({1'b1, 64'h0, 512'h0});
        return;
      end
      for (int beat_index = 0; beat_index < count; beat_index++) begin
        ingress_beat_t beat;
        beat = '0;
        for (int lane = 0; lane < BEAT_BYTES; lane++) begin
          int position;
          position = beat_index * BEAT_BYTES + lane;
          if (position < bytes.size()) begin
            beat[8*lane +: 8] = bytes[position];
            beat[512 + lane] = 1'b1;
          end
        end
        beat[576] = (beat_index == count - 1);
        result.push_back(beat);
      end
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Egress checker
  // ------------------------------------------------------------------------

  class expected_chunk;
    logic [15:0] sequence_number;
    logic [7:0]  engines;
    beat_t       beats[$];
    int          next;
    int          bytes;
    bit          prefix;
    int          limit;
    int          emitted;

    function new(logic [15:0] chunk_sequence);
      sequence_number = chunk_sequence;
      engines = 8'hFF;
      next = 0;
      bytes = 0;
      prefix = 1'b0;
      limit = 0;
      emitted = 0;
    endfunction

    function void add_beat(beat_t beat);
      beats.push_back(beat);
      bytes += $countones(beat.keep);
    endfunction
  endclass

  class egress_checker;
    expected_chunk pending[int];
    expected_chunk current[8];
    int            chunks_done;
    int            beats_done;
    longint        bytes_done;
    int            status_chunks;
    logic [2:0]    last_status[8];
    logic [15:0]   last_sequence[8];

    function new();
      clear();
    endfunction

    function void clear();
      pending.delete();
      for (int engine = 0; engine < 8; engine++) begin
        current[engine] = null;
      end
      chunks_done = 0;
      beats_done = 0;
      bytes_done = 0;
      status_chunks = 0;
    endfunction

    function string expect_chunk(expected_chunk chunk);
      if (pending.exists(chunk.sequence_number)) begin
        return $sformatf("sequence %0d expected twice", chunk.sequence_number);
      end
      pending[chunk.sequence_number] = chunk;
      return "";
    endfunction

    function int outstanding();
      return pending.num();
    endfunction

    function bit in_progress(int engine);
      return current[engine] != null;
    endfunction

    // Returns an empty string when the beat is the next one expected
    function string check(int engine, logic [511:0] data, logic [63:0] keep, logic last, logic [18:0] user);
      expected_chunk chunk;
      beat_t beat;
      logic [15:0] chunk_sequence;
      chunk_sequence = user[15:0];
      if (engine < 0 || engine > 7) begin
        return $sformatf("tid %0d out of range", engine);
      end
      chunk = current[engine];
      if (chunk == null) begin
        if (!pending.exists(chunk_sequence)) begin
          return $sformatf("tid %0d: beat of sequence %0d, which is not expected (never sent, or already complete)", engine, chunk_sequence);
        end
        chunk = pending[chunk_sequence];
        for (int other = 0; other < 8; other++) begin
          if (current[other] == chunk) begin
            return $sformatf("tid %0d: sequence %0d is already in progress on tid %0d", engine, chunk_sequence, other);
          end
        end
        if (!chunk.engines[engine]) begin
          return $sformatf("tid %0d: sequence %0d came from an engine that is not enabled (mask %02h)", engine, chunk_sequence, chunk.engines);
        end
        current[engine] = chunk;
      end
      if (chunk_sequence != chunk.sequence_number) begin
        return $sformatf("tid %0d: sequence %0d in the middle of sequence %0d (beat %0d)", engine, chunk_sequence, chunk.sequence_number, chunk.next);
      end
      if (chunk.next >= chunk.beats.size()) begin
        return $sformatf("tid %0d sequence %0d: more beats than the %0d expected", engine, chunk.sequence_number, chunk.beats.size());
      end
      beat = chunk.beats[chunk.next];
      if (chunk.prefix) begin
        string message;
        message = check_prefix(engine, chunk, beat, data, keep, last, user);
        if (message != "") return message;
      end
      else if (keep !== beat.keep) begin
        return $sformatf("tid %0d sequence %0d beat %0d: tkeep %016h, expected %016h", engine, chunk.sequence_number, chunk.next, keep, beat.keep);
      end
      else if (last !== beat.last) begin
        return $sformatf("tid %0d sequence %0d beat %0d: tlast %0b, expected %0b (of %0d beats)", engine, chunk.sequence_number, chunk.next, last, beat.last, chunk.beats.size());
      end
      else if (user[18:16] !== beat.status) begin
        return $sformatf("tid %0d sequence %0d beat %0d: status %03b, expected %03b", engine, chunk.sequence_number, chunk.next, user[18:16], beat.status);
      end
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        if (keep[lane] && data[8*lane +: 8] !== beat.data[8*lane +: 8]) begin
          return $sformatf("tid %0d sequence %0d beat %0d: byte %0d is %02h, expected %02h (chunk byte %0d)", engine, chunk.sequence_number, chunk.next, lane, data[8*lane +: 8], beat.data[8*lane +: 8], chunk.next * BEAT_BYTES + lane);
        end
      end
      chunk.next++;
      chunk.emitted += $countones(keep);
      beats_done++;
      bytes_done += $countones(keep);
      if (last) begin
        pending.delete(chunk.sequence_number);
        current[engine] = null;
        chunks_done++;
        last_status[engine] = user[18:16];
        last_sequence[engine] = user[15:0];
        if (user[18:16] != 3'b000) status_chunks++;
      end
      return "";
    endfunction

    // A chunk ended by an abort emits any prefix of its received output,
    // in full beats, then a partial or empty beat with the status
    function string check_prefix(int engine, expected_chunk chunk, beat_t beat, logic [511:0] data,
                                 logic [63:0] keep, logic last, logic [18:0] user);
      int count;
      count = $countones(keep);
      if (!last && keep !== {64{1'b1}}) begin
        return $sformatf("tid %0d sequence %0d beat %0d: tkeep %016h on a beat without tlast", engine, chunk.sequence_number, chunk.next, keep);
      end
      if (last && count == BEAT_BYTES) begin
        return $sformatf("tid %0d sequence %0d beat %0d: status on a full beat after an abort", engine, chunk.sequence_number, chunk.next);
      end
      if (chunk.emitted + count > chunk.limit) begin
        return $sformatf("tid %0d sequence %0d beat %0d: %0d bytes after an abort, more than the %0d received", engine, chunk.sequence_number, chunk.next, chunk.emitted + count, chunk.limit);
      end
      if (!last && user[18:16] != 3'b000) begin
        return $sformatf("tid %0d sequence %0d beat %0d: status %03b without tlast", engine, chunk.sequence_number, chunk.next, user[18:16]);
      end
      if (last && user[18:16] !== STATUS_FORMAT) begin
        return $sformatf("tid %0d sequence %0d beat %0d: status %03b after an abort, expected %03b", engine, chunk.sequence_number, chunk.next, user[18:16], STATUS_FORMAT);
      end
      if (last) begin
        chunk.beats = chunk.beats[0:chunk.next];
      end
      return "";
    endfunction

    function string first_pending();
      int key;
      if (pending.first(key)) begin
        return $sformatf("sequence %0d (%0d of %0d beats seen)", key, pending[key].next, pending[key].beats.size());
      end
      return "none";
    endfunction
  endclass

  // ------------------------------------------------------------------------
  // Case file lines
  // ------------------------------------------------------------------------

  // Egress line: {seq, 0, status, 000, last, keep, data}
  function automatic beat_t egress_line_beat(logic [599:0] line);
    beat_t beat;
    beat.data = line[511:0];
    beat.keep = line[575:512];
    beat.last = line[576];
    beat.status = line[582:580];
    return beat;
  endfunction

  function automatic logic [15:0] egress_line_sequence(logic [599:0] line);
    return line[599:584];
  endfunction

endpackage
