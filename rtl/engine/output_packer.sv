// ---------------------------------------------------------------------------
// output_packer.sv    64-byte beat packing and chunk CRC check
// ---------------------------------------------------------------------------

module output_packer #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      chunk_start,
  input  logic [15:0]               chunk_sequence,
  input  logic [31:0]               chunk_crc,

  input  logic                      merged_valid,
  input  logic [8*PARSE_WIDTH-1:0]  merged_data,
  input  logic [15:0]               merged_dst,
  input  logic [LANE_BITS:0]        merged_count,
  input  logic [PARSE_WIDTH:0]      merged_count_select,
  input  logic                      merged_last,
  input  logic [2:0]                merged_status,
  input  logic                      next_valid,
  input  logic [LANE_BITS:0]        next_count,

  input  logic [15:0]               slot_load,
  input  logic [127:0]              completed_line,
  input  logic [15:0][127:0]        slot_data,
  input  logic [127:0]              open_next,

  input  logic                      out_free,
  output logic                      beat_load,
  output logic [1:0]                beat_group,
  output logic [511:0]              beat_data,
  output logic [63:0]               beat_keep,
  output logic                      beat_last,
  output logic [18:0]               beat_user
);

  // Masked CRC offset
  localparam logic [31:0] CRC_MASK_DELTA = 32'hA282EAD8;

  // ---------------------------------------------------------------------------
  // Beat completion
  // ---------------------------------------------------------------------------
  logic [16:0]  slice_end;
  logic [6:0]   beat_fill;
  logic         beat_complete;
  logic         at_boundary;
  logic         empty_slice;
  logic         ends_with_byte;
  logic         more_follows;
  logic         held;
  logic         held_final;
  logic         held_ready;
  logic         last_full;
  logic         new_held;
  logic         new_ready;
  logic         final_complete;
  logic [2:0]   ready;
  logic [2:0]   ready_total;
  logic         final_pending;
  logic         final_known;
  logic [6:0]   final_keep_now;
  logic [6:0]   final_keep;
  logic         final_partial;
  logic [1:0]   final_partial_line;
  logic [1:0]   final_status;
  logic         crc_bad;
  logic         next_final;
  logic         load_final;
  logic [6:0]   keep_count;
  logic         partial_now;
  logic [1:0]   partial_line;
  logic [1:0]   status_now;
  logic         crc_bad_now;

  assign slice_end = {1'b0, merged_dst} + 17'(merged_count);
  assign beat_fill = {1'b0, merged_dst[5:0]} + 7'(merged_count);
  assign beat_complete = merged_valid && beat_fill[6];
  assign at_boundary = (slice_end[5:0] == 6'd0);
  assign empty_slice = (merged_count == '0);

  // The last slice ends the chunk with its own last byte, or with the byte
  // before it when empty, unless an element failed after them. Then the
  // status goes on an added empty beat when the bytes fill whole beats.
  assign ends_with_byte = (merged_status[2:1] == 2'b00) || merged_status[0];

  // A whole beat that ends at the newest byte may turn out to be the last
  // one, so it is held until the next slice shows whether bytes follow. The
  // merge stage is looked at first, so that a steady stream is not held.
  assign more_follows = next_valid && (next_count != '0);
  assign held_final = held && merged_valid && empty_slice && ends_with_byte;
  assign held_ready = held && merged_valid && !held_final;

  assign last_full = merged_last && beat_complete && at_boundary && ends_with_byte;
  assign new_held = beat_complete && at_boundary && !merged_last && !more_follows;
  assign new_ready = beat_complete && !last_full && !new_held;
  assign final_complete = merged_valid && merged_last;

  assign final_keep_now = (last_full || held_final) ? 7'd64 : {1'b0, slice_end[5:0]};

  assign ready_total = ready + 3'(held_ready) + 3'(new_ready);
  assign final_known = final_complete || final_pending;

  // The beat on offer does not depend on out_free, so that the output
  // handshake reaches only the load enable and the counters
  assign next_final = final_known && (ready_total == 3'd0);
  assign beat_load = ((ready_total != 3'd0) || final_known) && out_free;
  assign load_final = beat_load && next_final;

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      ready <= '0;
      held <= 1'b0;
      final_pending <= 1'b0;
      beat_group <= '0;
    end
    else begin
      ready <= ready_total - 3'(beat_load && !load_final);
      held <= (held && !merged_valid) || new_held;
      final_pending <= final_known && !load_final;
      if (beat_load) begin
        beat_group <= beat_group + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk CRC
  // ---------------------------------------------------------------------------
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic [31:0] crc_expected;
  logic [31:0] crc_unmasked;
  logic [15:0] sequence_number;

  crc32c_update #(
    .BYTES (PARSE_WIDTH)
  ) u_crc (
    .state        (crc_state),
    .data         (merged_data),
    .count_select (merged_count_select),
    .next_state   (crc_next)
  );

  // Stored CRC turned back into the expected raw register value
  assign crc_unmasked = chunk_crc - CRC_MASK_DELTA;

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      crc_state <= 32'hFFFF_FFFF;
      crc_expected <= {crc_unmasked[16:0], crc_unmasked[31:17]} ^ 32'hFFFF_FFFF;
      sequence_number <= chunk_sequence;
    end
    else if (merged_valid) begin
      crc_state <= crc_next;
    end
  end

  assign crc_bad_now = (crc_next != crc_expected);
  assign status_now = merged_status[2:1];
  assign partial_now = (slice_end[3:0] != 4'd0);

  // Final beat facts
  always_ff @(posedge clk) begin
    if (final_complete) begin
      final_keep <= final_keep_now;
      final_partial <= partial_now;
      final_partial_line <= slice_end[5:4];
      final_status <= status_now;
      crc_bad <= crc_bad_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------
  logic        crc_error;
  logic [1:0]  status_bits;

  assign keep_count = final_complete ? final_keep_now : final_keep;
  assign partial_line = final_complete ? slice_end[5:4] : final_partial_line;
  assign status_bits = final_complete ? status_now : final_status;
  assign crc_error = (final_complete ? crc_bad_now : crc_bad) && (status_bits == 2'b00);

  // The beat's lines are in their slots, except the line completing now and
  // the open line of the final beat
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      logic [3:0] slot;
      slot = {beat_group, 2'(line)};
      beat_data[128*line +: 128] = slot_load[slot] ? completed_line : slot_data[slot];
      if (next_final && (final_complete ? partial_now : final_partial) && (partial_line == 2'(line))) begin
        beat_data[128*line +: 128] = open_next;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      beat_keep[index] = !next_final || (7'(index) < keep_count);
    end
  end

  assign beat_last = next_final;
  assign beat_user = next_final ? {status_bits, crc_error, sequence_number} : {3'b000, sequence_number};

endmodule
