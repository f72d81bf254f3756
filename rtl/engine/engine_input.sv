// ---------------------------------------------------------------------------
// engine_input.sv    Port register, chunk descriptor, credits and free
// ---------------------------------------------------------------------------

module engine_input #(
  parameter  int PARSE_WIDTH = 16,
  parameter  int RING_BEATS  = 2,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // engine input port
  input  logic                 in_valid,
  input  logic                 in_desc,
  input  logic                 in_abort,
  input  logic [511:0]         in_data,
  output logic                 in_credit,
  output logic                 in_free,
  input  logic                 cfg_enable,
  output logic                 sts_busy,

  // chunk header and end
  output logic                 ch_valid,
  output logic [15:0]          ch_seq,
  output logic [31:0]          ch_crc,
  input  logic                 chunk_done,

  // staging write
  output logic                 stg_valid,
  output logic [11:0]          stg_line,
  output logic [511:0]         stg_data,

  // beat in the port register
  output logic                 beat_valid,
  output logic [511:0]         beat_data,
  output logic [18:0]          beat_count,
  output logic [3:0]           tail_write_lines,
  output logic                 tail_write_final,
  output logic [1:0]           tail_final_select,

  // chunk parameters
  output logic                 chunk_start,
  output logic                 chunk_compressed,
  output logic [23:0]          payload_length,
  output logic [20:0]          block_total,
  output logic [LANE_BITS:0]   last_block_length,
  output logic [19:0]          line_total,
  output logic [19:0]          line_final,
  output logic [12:0]          window_lines,
  output logic [11:0]          window_line_base,
  output logic [16:0]          window_base,
  output logic [16:0]          staged_length,
  output logic                 aborted,

  // drain and release
  input  logic                 drain,
  input  logic [1:0]           beats_released,
  output logic                 input_done
);

  // -------------------------------------------------------------------------
  // Port register
  // -------------------------------------------------------------------------

  logic         port_valid;
  logic         port_desc;
  logic         port_abort;
  logic [511:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= in_valid;
    end
  end

  // Beat fields load only with a beat, which also saves their clock power
  // between beats.
  logic port_enable;
  logic port_clock;

  assign port_enable = in_valid || !rst_n;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_desc <= in_desc;
    port_abort <= in_abort;
    port_data <= in_data;
  end

  logic descriptor_in;
  logic abort_in;

  assign descriptor_in = port_valid && port_desc;
  assign abort_in = port_valid && !port_desc && port_abort;
  assign beat_valid = port_valid && !port_desc && !port_abort;
  assign beat_data = port_data;
  assign stg_data = port_data;

  // -------------------------------------------------------------------------
  // Descriptor capture
  // -------------------------------------------------------------------------

  logic        header_valid;
  logic        header_compressed;
  logic        header_staged;
  logic [23:0] header_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      ch_valid <= 1'b0;
    end
    else begin
      header_valid <= descriptor_in;
      ch_valid <= descriptor_in;
    end
  end

  // The parser sends only types 0x00 (compressed) and 0x01 (uncompressed).
  always_ff @(posedge clk) begin
    if (descriptor_in) begin
      header_compressed <= port_data[7:0] == 8'h00;
      header_staged <= port_data[80];
      header_payload <= (port_data[31:8] < 24'd4) ? 24'd0 : port_data[31:8] - 24'd4;
      ch_seq <= port_data[47:32];
      ch_crc <= port_data[79:48];
    end
  end

  // -------------------------------------------------------------------------
  // Derived chunk sizes
  // -------------------------------------------------------------------------

  logic [24:0] payload_wide;
  logic [24:0] beyond_tail;
  logic        staging_past_tail;
  logic [16:0] staged_clip;
  logic [10:0] staged_beats;
  logic [18:0] beat_total;
  logic [18:0] reserved_beats;

  assign payload_wide = {1'b0, header_payload};
  assign beyond_tail = payload_wide - 25'd1024;
  assign staging_past_tail = header_staged && (payload_wide > 25'd1024);
  assign staged_clip = !staging_past_tail ? 17'd0 : (beyond_tail > 25'd65536) ? 17'd65536 : beyond_tail[16:0];
  assign staged_beats = 11'((18'(staged_clip) + 18'd63) >> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_start <= 1'b0;
    end
    else begin
      chunk_start <= header_valid;
    end
  end

  // Reset, so that the limits below are known from power-up in every
  // simulation of the netlist.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_compressed <= 1'b0;
      payload_length <= '0;
      block_total <= '0;
      last_block_length <= '0;
      line_total <= '0;
      line_final <= '0;
      beat_total <= '0;
      window_lines <= '0;
      window_line_base <= '0;
      window_base <= '0;
      staged_length <= '0;
      reserved_beats <= '0;
    end
    else if (header_valid) begin
      chunk_compressed <= header_compressed;
      payload_length <= header_payload;
      block_total <= 21'((payload_wide + 25'(PARSE_WIDTH - 1)) >> LANE_BITS);
      last_block_length <= (header_payload[LANE_BITS-1:0] == '0) ? (LANE_BITS+1)'(PARSE_WIDTH) : {1'b0, header_payload[LANE_BITS-1:0]};
      line_total <= 20'((payload_wide + 25'd15) >> 4);
      line_final <= 20'((payload_wide + 25'd15) >> 4) - 20'd1;
      beat_total <= 19'((payload_wide + 25'd63) >> 6);
      window_lines <= 13'((18'(staged_clip) + 18'd15) >> 4);
      window_line_base <= 12'd0 - {staged_beats[9:0], 2'b00};
      window_base <= 17'h10000 - {staged_beats, 6'b000000};
      staged_length <= staged_clip;
      reserved_beats <= !header_staged ? 19'd0 : (beyond_tail > 25'd65536 && payload_wide > 25'd1024) ? 19'd1024 : 19'((payload_wide + 25'd63) >> 6);
    end
  end

  // -------------------------------------------------------------------------
  // Staging write, decided at the pins
  // -------------------------------------------------------------------------

  logic        pin_beat;
  logic [10:0] stage_left;
  logic [11:0] stage_next_line;

  assign pin_beat = in_valid && !in_desc && !in_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_valid <= 1'b0;
      stage_left <= '0;
    end
    else begin
      stg_valid <= pin_beat && (stage_left != '0);
      if (header_valid) begin
        stage_left <= staging_past_tail ? staged_beats : 11'd0;
      end
      else if (pin_beat && (stage_left != '0)) begin
        stage_left <= stage_left - 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      stage_next_line <= 12'd0 - {staged_beats[9:0], 2'b00};
    end
    else if (pin_beat && (stage_left != '0)) begin
      stage_next_line <= stage_next_line + 12'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_beat) begin
      stg_line <= stage_next_line;
    end
  end

  // -------------------------------------------------------------------------
  // Beat count and abort
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      aborted <= 1'b0;
    end
    else if (chunk_start) begin
      beat_count <= '0;
      aborted <= 1'b0;
    end
    else begin
      if (beat_valid) begin
        beat_count <= beat_count + 19'd1;
      end
      if (abort_in) begin
        aborted <= 1'b1;
      end
    end
  end

  assign input_done = aborted || (beat_count == beat_total);

  // -------------------------------------------------------------------------
  // Tail buffer line enables
  // -------------------------------------------------------------------------

  // Lines of the window region come back by read-back and are not stored.
  // The chunk's final line goes to its own register, because its partial
  // tail would otherwise overwrite the first tail bytes in the same slot.
  logic [19:0] beat_first_line;

  assign beat_first_line = {beat_count[17:0], 2'b00};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tail_write_lines[j] = beat_valid && (beat_first_line + 20'(j) >= 20'(window_lines)) && (beat_first_line + 20'(j) < line_final);
    end
  end

  assign tail_write_final = beat_valid && (beat_first_line[19:2] == line_final[19:2]) && (line_final >= 20'(window_lines));
  assign tail_final_select = line_final[1:0];

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------

  // Beats below reserved_beats have space reserved in the window or the
  // tail. Later beats use the tail array as a ring and wait for a release.
  logic [18:0] credits_sent;
  logic [18:0] released;
  logic [18:0] release_floor;
  logic        credit_now;
  logic        chunk_open;

  assign release_floor = (released > reserved_beats) ? released : reserved_beats;
  assign credit_now = chunk_open && !aborted && (credits_sent < beat_total) && (credits_sent < release_floor + 19'(RING_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open <= 1'b0;
      credits_sent <= '0;
      released <= '0;
      in_credit <= 1'b0;
    end
    else begin
      in_credit <= credit_now;
      if (chunk_start) begin
        chunk_open <= 1'b1;
        credits_sent <= '0;
        released <= '0;
      end
      else begin
        if (credit_now) begin
          credits_sent <= credits_sent + 19'd1;
        end
        if (drain) begin
          released <= beat_count + 19'(beat_valid);
        end
        else begin
          released <= released + 19'(beats_released);
        end
        if (chunk_done) begin
          chunk_open <= 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Busy and free
  // -------------------------------------------------------------------------

  logic free_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
      free_pending <= 1'b1;
      in_free <= 1'b0;
    end
    else begin
      in_free <= free_pending && cfg_enable && !sts_busy;
      if (descriptor_in) begin
        sts_busy <= 1'b1;
      end
      else if (chunk_done) begin
        sts_busy <= 1'b0;
      end
      if (chunk_done) begin
        free_pending <= 1'b1;
      end
      else if (free_pending && cfg_enable && !sts_busy) begin
        free_pending <= 1'b0;
      end
    end
  end

endmodule
