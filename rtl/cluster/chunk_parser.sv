// ---------------------------------------------------------------------------
// chunk_parser.sv    Framing-format chunk parser and payload cursor
// ---------------------------------------------------------------------------

module chunk_parser #(
  parameter int COPIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         staging,

  // Ingress beats
  input  logic         head_valid,
  input  logic [6:0]   head_count,
  input  logic         head_last,
  input  logic         next_valid,
  input  logic [6:0]   next_count,
  input  logic         next_last,
  input  logic [511:0] window_low,
  input  logic [511:0] window_high,
  output logic [1:0]   window_select [COPIES],
  output logic         pop,
  output logic         pop_pair,

  // Engine selection and credits
  input  logic         engine_found,
  input  logic [2:0]   engine_choice,
  input  logic [7:0]   credit_ready,
  output logic         descriptor_sent,
  output logic         beat_sent,
  output logic [2:0]   current_engine,

  // Toward the aligner
  output logic         stage_valid,
  output logic         stage_descriptor,
  output logic         stage_abort,
  output logic [2:0]   stage_engine,
  output logic [3:0]   stage_shift [COPIES],
  output logic [6:0]   stage_count,
  output logic [631:0] stage_data,

  // Status
  output logic         parse_error,
  output logic         busy
);

  typedef enum logic [2:0] {
    MODE_HEADER,
    MODE_FIELD,
    MODE_DESCRIPTOR,
    MODE_PAYLOAD,
    MODE_SKIP,
    MODE_DROP,
    MODE_END
  } parse_mode_t;

  parse_mode_t  mode;
  parse_mode_t  mode_next;

  // The window is the previous beat (bytes 0..63), the head beat (64..127)
  // and the next beat (128..191), the last only behind a head that does not
  // end the packet. The position is the next unread byte and never passes
  // 128, which is byte 0 of the next beat; 64 is byte 0 of the head.
  logic [7:0]   position;
  logic [7:0]   position_after;
  logic [7:0]   position_next;
  logic [7:4]   position_copy [COPIES];
  logic         in_packet;

  logic [7:0]   chunk_type;
  logic [23:0]  chunk_length;
  logic [31:0]  chunk_crc;
  logic [15:0]  sequence_number;

  // Payload bytes left, or in a skip the window position where it ends,
  // which moves down with the window
  logic [24:0]  remaining;
  logic [24:0]  remaining_next;

  // ---------------------------------------------------------------------------
  // Window shift by position[7:4]
  // ---------------------------------------------------------------------------

  localparam int SLICE_32 = (95 + COPIES - 1) / COPIES;
  localparam int SLICE_16 = (79 + COPIES - 1) / COPIES;

  logic [7:0]   shift_64 [127];
  logic [7:0]   shift_32 [95];
  logic [7:0]   shift_16 [79];
  logic [31:0]  field;

  for (genvar k = 0; k < COPIES; k++) begin : g_select
    assign window_select[k] = position_copy[k][7:6];
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      shift_64[i] = window_low[8*i +: 8];
    end
    for (int i = 64; i < 127; i++) begin
      shift_64[i] = window_high[8*(i-64) +: 8];
    end
    for (int i = 0; i < 95; i++) begin
      shift_32[i] = position_copy[i / SLICE_32][5] ? shift_64[i+32] : shift_64[i];
    end
    for (int i = 0; i < 79; i++) begin
      shift_16[i] = position_copy[i / SLICE_16][4] ? shift_32[i+16] : shift_32[i];
    end
  end

  // Four bytes at the position: header or stored CRC
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      field[8*k +: 8] = shift_16[{3'b000, position[3:0]} + 7'(k)];
    end
  end

  // ---------------------------------------------------------------------------
  // Cursor arithmetic
  // ---------------------------------------------------------------------------

  logic [8:0]   window_end;
  logic         last_in_window;
  logic         remaining_short;
  logic [6:0]   payload_take;
  logic [8:0]   field_end;
  logic [8:0]   payload_end;
  logic         field_fits;
  logic         payload_fits;
  logic         skip_fits;
  logic         skip_near;
  logic         credit_available;
  logic         chunk_is_data;
  logic         chunk_is_skippable;
  logic         shift_pop;

  always_comb begin
    window_end = 9'd64;
    if (head_valid) begin
      window_end = 9'd64 + {2'b00, head_count};
      if (!head_last) begin
        window_end = next_valid ? 9'd128 + {2'b00, next_count} : 9'd128;
      end
    end
  end

  assign last_in_window = head_valid && (head_last || (next_valid && next_last));

  assign remaining_short  = (remaining[24:7] == '0) && !(remaining[6] && (remaining[5:0] != '0));
  assign payload_take     = remaining_short ? remaining[6:0] : 7'd64;
  assign credit_available = credit_ready[current_engine];

  assign chunk_is_data      = (chunk_type[7:1] == '0) && (chunk_length[23:2] != '0);
  assign chunk_is_skippable = chunk_type[7];

  // End positions come from flops alone, so that only the compare with the
  // window end follows the ingress flags in this cycle.
  assign field_end    = {1'b0, position} + 9'd4;
  assign payload_end  = {1'b0, position} + {2'b00, payload_take};
  assign field_fits   = field_end <= window_end;
  assign payload_fits = payload_end <= window_end;
  assign skip_fits    = (remaining[24:9] == '0) && (remaining[8:0] <= window_end);
  assign skip_near    = (remaining[24:8] == '0) && (remaining[7:0] <= 8'd128);

  // A fully read previous beat leaves the ring at once. This depends on flops
  // only, so the pops never wait for this cycle's decision.
  assign shift_pop = (mode != MODE_FIELD) && (mode != MODE_DROP) && (mode != MODE_END)
                     && position[7:6] != 2'b00 && head_valid && !head_last;

  // ---------------------------------------------------------------------------
  // One action per cycle
  // ---------------------------------------------------------------------------

  logic header_capture;
  logic crc_capture;
  logic send_descriptor;
  logic send_data;
  logic send_abort;
  logic error;

  always_comb begin
    mode_next       = mode;
    position_after  = position;
    remaining_next  = remaining;
    header_capture  = 1'b0;
    crc_capture     = 1'b0;
    send_descriptor = 1'b0;
    send_data       = 1'b0;
    send_abort      = 1'b0;
    error           = 1'b0;

    case (mode)

      // Chunk header, or the clean end of a packet
      MODE_HEADER: begin
        if (field_fits) begin
          header_capture = 1'b1;
          position_after = field_end[7:0];
          mode_next      = MODE_FIELD;
        end else if (last_in_window) begin
          error     = {1'b0, position} != window_end;
          mode_next = MODE_END;
        end
      end

      // Chunk type, then stored CRC of a data chunk
      MODE_FIELD: begin
        if (chunk_is_data) begin
          if (field_fits) begin
            crc_capture    = 1'b1;
            position_after = field_end[7:0];
            remaining_next = {1'b0, chunk_length};
            mode_next      = MODE_DESCRIPTOR;
          end else if (last_in_window) begin
            error     = 1'b1;
            mode_next = MODE_END;
          end
        end else if (chunk_is_skippable) begin
          remaining_next = {17'd0, position} + {1'b0, chunk_length};
          mode_next      = MODE_SKIP;
        end else begin
          error     = 1'b1;
          mode_next = MODE_DROP;
        end
      end

      // Descriptor to the lowest free engine
      MODE_DESCRIPTOR: begin
        if (engine_found) begin
          send_descriptor = 1'b1;
          remaining_next  = remaining - 25'd4;
          mode_next       = (remaining == 25'd4) ? MODE_HEADER : MODE_PAYLOAD;
        end
      end

      // Payload beats, each against one credit
      MODE_PAYLOAD: begin
        if (payload_fits) begin
          if (credit_available) begin
            send_data      = 1'b1;
            position_after = payload_end[7:0];
            remaining_next = remaining_short ? 25'd0 : remaining - 25'd64;
            if (remaining_short) begin
              mode_next = MODE_HEADER;
            end
          end
        end else if (last_in_window) begin
          if (credit_available) begin
            send_abort = 1'b1;
            mode_next  = MODE_END;
          end
        end
      end

      // Skippable chunk body up to its end position. The position moves at
      // most to the end of the head, so it never passes 128.
      MODE_SKIP: begin
        if (skip_fits && skip_near) begin
          position_after = remaining[7:0];
          mode_next      = MODE_HEADER;
        end else if (!skip_fits && last_in_window) begin
          error     = 1'b1;
          mode_next = MODE_END;
        end else begin
          position_after = head_valid ? 8'd128 : 8'd64;
          remaining_next = shift_pop ? remaining - 25'd64 : remaining;
        end
      end

      // Rest of a packet after a parse error
      MODE_DROP: begin
        if (last_in_window) begin
          mode_next = MODE_END;
        end
      end

      // Pop through the last beat, restart at the next packet
      MODE_END: begin
        mode_next = MODE_HEADER;
      end

      default: begin
        mode_next = MODE_HEADER;
      end

    endcase
  end

  always_comb begin
    position_next = position_after;
    if (shift_pop) begin
      position_next = position_after - 8'd64;
    end
    if (mode == MODE_END) begin
      position_next = 8'd64;
    end
  end

  // Pops from flops: a drained previous beat, a dropped beat, or the beats
  // up to the end of a packet (one or two)
  assign pop      = enable && (shift_pop || (mode == MODE_DROP && head_valid && !last_in_window)
                               || (mode == MODE_END && head_last));
  assign pop_pair = enable && mode == MODE_END && !head_last;

  assign descriptor_sent = enable && send_descriptor;
  assign beat_sent       = enable && (send_data || send_abort);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode            <= MODE_HEADER;
      position        <= 8'd64;
      remaining       <= '0;
      sequence_number <= '0;
      current_engine  <= '0;
      in_packet       <= 1'b0;
      parse_error     <= 1'b0;
    end else begin
      parse_error <= enable && error;
      if (enable) begin
        mode      <= mode_next;
        position  <= position_next;
        remaining <= remaining_next;
      end
      if (descriptor_sent) begin
        sequence_number <= sequence_number + 16'd1;
        current_engine  <= engine_choice;
      end
      if (pop) begin
        in_packet <= !head_last;
      end
      if (pop_pair) begin
        in_packet <= !next_last;
      end
    end
  end

  // Position copies for the window shift, one for each slice
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position_copy[k] <= 4'b0100;
      end else if (enable) begin
        position_copy[k] <= position_next[7:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && header_capture) begin
      chunk_type   <= field[7:0];
      chunk_length <= field[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (enable && crc_capture) begin
      chunk_crc <= field;
    end
  end

  assign busy = in_packet || head_valid;

  // ---------------------------------------------------------------------------
  // Stage register toward the aligner
  // ---------------------------------------------------------------------------

  logic         send_any;
  logic [631:0] stage_data_next;

  assign send_any = descriptor_sent || beat_sent;

  // Descriptor fields take bytes 0..10 of an unshifted beat
  always_comb begin
    for (int i = 0; i < 79; i++) begin
      stage_data_next[8*i +: 8] = shift_16[i];
    end
    if (send_descriptor) begin
      stage_data_next[87:0] = {7'd0, staging, chunk_crc, sequence_number, chunk_length, chunk_type};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send_any;
    end
  end

  always_ff @(posedge clk) begin
    if (send_any) begin
      stage_descriptor <= send_descriptor;
      stage_abort      <= send_abort;
      stage_engine     <= send_descriptor ? engine_choice : current_engine;
      stage_count      <= send_descriptor ? 7'd11 : (send_abort ? 7'd0 : payload_take);
    end
  end

  // The window bytes load in every cycle, so the late send decision does not
  // reach their enables; the aligner only takes them with stage_valid.
  always_ff @(posedge clk) begin
    stage_data <= stage_data_next;
  end

  // Shift copies, one for each slice of the aligner
  for (genvar k = 0; k < COPIES; k++) begin : g_shift
    always_ff @(posedge clk) begin
      if (send_any) begin
        stage_shift[k] <= send_data ? position[3:0] : 4'd0;
      end
    end
  end

endmodule
