// ---------------------------------------------------------------------------
// parse_aligner.sv    Parse window from staged lines, tail or port
// ---------------------------------------------------------------------------

module parse_aligner #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH),
  localparam int BLOCK_BYTES = PARSE_WIDTH + 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     chunk_start,
  input  logic                     halt,

  // chunk limits
  input  logic [23:0]              payload_length,
  input  logic [20:0]              block_total,
  input  logic [LANE_BITS:0]       last_block_length,
  input  logic [19:0]              line_total,
  input  logic [19:0]              line_final,
  input  logic [12:0]              window_lines,
  input  logic [16:0]              window_base,
  input  logic [16:0]              staged_length,
  input  logic                     aborted,
  input  logic                     literal_through,

  // arriving and stored beats
  input  logic                     beat_valid,
  input  logic [511:0]             beat_data,
  input  logic [18:0]              beat_count,

  // storage reads
  output logic [5:0]               tail_slot,
  input  logic [127:0]             tail_data,
  input  logic [127:0]             final_data,
  input  logic                     staged_valid,
  input  logic [127:0]             staged_data,
  output logic                     staged_pop,
  output logic [1:0]               beats_released,

  // parse window
  output logic                     block_valid,
  input  logic                     block_take,
  output logic                     blocks_done,
  output logic [8*BLOCK_BYTES-1:0] block_bytes,
  output logic                     block_first,
  output logic                     block_last,
  output logic [LANE_BITS:0]       block_length,
  output logic [LANE_BITS+3:0]     block_tag_room,
  output logic [17:0]              block_literal_room,
  output logic [17:0]              block_window_base,
  output logic [17:0]              block_stage_room
);

  // -------------------------------------------------------------------------
  // Effective end after an abort
  // -------------------------------------------------------------------------

  logic [20:0]          blocks_end;
  logic [19:0]          lines_end;
  logic [LANE_BITS:0]   end_length;

  assign blocks_end = aborted ? 21'({beat_count, 6'b000000} >> LANE_BITS) : block_total;
  assign lines_end = aborted ? {beat_count[17:0], 2'b00} : line_total;
  assign end_length = aborted ? (LANE_BITS+1)'(PARSE_WIDTH) : last_block_length;

  // -------------------------------------------------------------------------
  // Line window state
  // -------------------------------------------------------------------------

  // Two 16-byte lines are held; a parse window covers PARSE_WIDTH bytes of
  // the first plus four bytes of look-ahead, which may reach the second.

  logic [20:0]  block_index;
  logic [19:0]  line_index;
  logic         held0;
  logic         held1;
  logic [127:0] line0_q;
  logic [127:0] line1_q;

  logic [19:0]  line_next;
  logic [19:0]  line_after;
  logic         block_odd;
  logic         needs_next;
  logic         retires;

  assign line_next = line_index + 20'd1;
  assign line_after = line_index + 20'd2;

  if (PARSE_WIDTH == 16) begin : g_full_line
    assign block_odd = 1'b0;
    assign needs_next = 1'b1;
    assign retires = 1'b1;
  end
  else begin : g_half_line
    assign block_odd = block_index[0];
    assign needs_next = block_index[0];
    assign retires = block_index[0];
  end

  // -------------------------------------------------------------------------
  // Line sources
  // -------------------------------------------------------------------------

  function automatic logic line_exists(input logic [19:0] line, input logic [19:0] limit);
    line_exists = line < limit;
  endfunction

  logic arriving0;
  logic arriving1;
  logic arriving2;
  logic [127:0] port_line0;
  logic [127:0] port_line1;
  logic [127:0] port_line2;

  // Staged lines come back only through the read-back queue.
  assign arriving0 = beat_valid && (line_index[19:2] == beat_count[17:0]) && (line_index >= 20'(window_lines));
  assign arriving1 = beat_valid && (line_next[19:2] == beat_count[17:0]) && (line_next >= 20'(window_lines));
  assign arriving2 = beat_valid && (line_after[19:2] == beat_count[17:0]) && (line_after >= 20'(window_lines));
  assign port_line0 = beat_data[line_index[1:0]*128 +: 128];
  assign port_line1 = beat_data[line_next[1:0]*128 +: 128];
  assign port_line2 = beat_data[line_after[1:0]*128 +: 128];

  // One storage read a cycle, for the first line not held. With both held it
  // fetches the line after them, used only when the first line retires.
  logic [19:0]  read_line;
  logic         read_staged;
  logic         read_ok;
  logic [127:0] read_data;

  assign read_line = !held0 ? line_index : (!held1 ? line_next : line_after);
  assign read_staged = read_line < 20'(window_lines);
  assign read_ok = line_exists(read_line, lines_end) && (read_staged ? staged_valid : (read_line[19:2] < beat_count[17:0]));
  assign tail_slot = read_line[5:0];
  assign read_data = read_staged ? staged_data : ((read_line == line_final) ? final_data : tail_data);

  // -------------------------------------------------------------------------
  // Parse window assembly
  // -------------------------------------------------------------------------

  logic         view0_ok;
  logic         view1_ok;
  logic [127:0] view0;
  logic [127:0] view1;
  logic [255:0] view_pair;

  assign view0_ok = held0 || !line_exists(line_index, lines_end) || arriving0;
  assign view1_ok = held1 || !line_exists(line_next, lines_end) || arriving1;
  // Bytes past the payload end are never decoded as elements, so lines past
  // it are not cleared.
  assign view0 = held0 ? line0_q : port_line0;
  assign view1 = held1 ? line1_q : port_line1;
  assign view_pair = {view1, view0};

  assign block_bytes = view_pair[(block_odd ? 64 : 0) +: 8*BLOCK_BYTES];
  assign block_valid = !halt && (block_index < blocks_end) && view0_ok && (!needs_next || view1_ok || literal_through);

  logic form;
  logic shift;

  assign form = block_valid && block_take;
  assign blocks_done = block_index >= blocks_end;
  assign shift = form && retires;

  // -------------------------------------------------------------------------
  // Line window update
  // -------------------------------------------------------------------------

  logic         fill0_ok;
  logic         fill1_ok;
  logic [127:0] fill0;
  logic [127:0] fill1;
  logic         take_read0;
  logic         take_read1;

  // Slot 0 next holds line_index (no shift) or line_next (shift).
  always_comb begin
    take_read0 = 1'b0;
    take_read1 = 1'b0;
    if (shift) begin
      if (held1) begin
        fill0_ok = 1'b1;
        fill0 = line1_q;
      end
      else if (arriving1 || !line_exists(line_next, lines_end)) begin
        fill0_ok = 1'b1;
        fill0 = port_line1;
      end
      else begin
        fill0_ok = read_ok && (read_line == line_next);
        fill0 = read_data;
        take_read0 = fill0_ok;
      end
      if (arriving2 || !line_exists(line_after, lines_end)) begin
        fill1_ok = 1'b1;
        fill1 = port_line2;
      end
      else begin
        fill1_ok = read_ok && (read_line == line_after);
        fill1 = read_data;
        take_read1 = fill1_ok;
      end
    end
    else begin
      if (held0) begin
        fill0_ok = 1'b1;
        fill0 = line0_q;
      end
      else if (arriving0 || !line_exists(line_index, lines_end)) begin
        fill0_ok = 1'b1;
        fill0 = port_line0;
      end
      else begin
        fill0_ok = read_ok && (read_line == line_index);
        fill0 = read_data;
        take_read0 = fill0_ok;
      end
      if (held1) begin
        fill1_ok = 1'b1;
        fill1 = line1_q;
      end
      else if (arriving1 || !line_exists(line_next, lines_end)) begin
        fill1_ok = 1'b1;
        fill1 = port_line1;
      end
      else begin
        fill1_ok = read_ok && (read_line == line_next);
        fill1 = read_data;
        take_read1 = fill1_ok;
      end
    end
  end

  // Keep the held lines contiguous, so that staged lines leave the queue in order.
  logic hold0_next;
  logic hold1_next;

  assign hold0_next = fill0_ok;
  assign hold1_next = fill0_ok && fill1_ok;
  assign staged_pop = read_staged && ((take_read0 && hold0_next) || (take_read1 && hold1_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held0 <= 1'b0;
      held1 <= 1'b0;
      line_index <= '0;
      block_index <= '0;
    end
    else if (chunk_start) begin
      held0 <= 1'b0;
      held1 <= 1'b0;
      line_index <= '0;
      block_index <= '0;
    end
    else if (!halt) begin
      held0 <= hold0_next;
      held1 <= hold1_next;
      if (shift) begin
        line_index <= line_next;
      end
      if (form) begin
        block_index <= block_index + 21'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    line0_q <= fill0;
    line1_q <= fill1;
  end

  // -------------------------------------------------------------------------
  // Released beats (all lines of the beat held or passed)
  // -------------------------------------------------------------------------

  // Taken from the registered window state, so a release lags the fetch by
  // one cycle.
  logic [19:0] fetch_line;
  logic [17:0] release_beat;
  logic        release_now;

  assign fetch_line = line_index + 20'(held0) + 20'(held0 && held1);
  assign release_now = !halt && ({release_beat + 18'd1, 2'b00} <= fetch_line);
  assign beats_released = release_now ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_beat <= '0;
    end
    else if (chunk_start) begin
      release_beat <= '0;
    end
    else if (release_now) begin
      release_beat <= release_beat + 18'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Block fields
  // -------------------------------------------------------------------------

  logic [24:0] literal_left;
  logic [17:0] window_position;
  logic [18:0] stage_left;

  assign block_first = block_index == '0;
  assign block_last = block_index + 21'd1 == blocks_end;
  assign block_length = block_last ? end_length : (LANE_BITS+1)'(PARSE_WIDTH);
  assign block_tag_room = block_last ? (LANE_BITS+4)'(end_length) : ((block_index + 21'd2 == blocks_end) ? (LANE_BITS+4)'(PARSE_WIDTH) + (LANE_BITS+4)'(end_length) : (LANE_BITS+4)'(2*PARSE_WIDTH));
  assign block_literal_room = (literal_left > 25'h3FFFF) ? 18'h3FFFF : literal_left[17:0];
  assign block_window_base = window_position;
  assign block_stage_room = stage_left[18] ? 18'd0 : stage_left[17:0];

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      literal_left <= {1'b0, payload_length};
      window_position <= {1'b0, window_base};
      stage_left <= {2'b00, staged_length};
    end
    else if (form) begin
      literal_left <= literal_left - 25'(PARSE_WIDTH);
      window_position <= (window_position > 18'h3FFFF - 18'(PARSE_WIDTH)) ? 18'h3FFFF : window_position + 18'(PARSE_WIDTH);
      stage_left <= stage_left[18] ? stage_left : stage_left - 19'(PARSE_WIDTH);
    end
  end

endmodule
