// ---------------------------------------------------------------------------
// chain_select.sv    Element decode, pointer jumping and start carry
// ---------------------------------------------------------------------------

module chain_select #(
  parameter  int PARSE_WIDTH = 16,
  localparam int W           = PARSE_WIDTH,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH),
  localparam int BLOCK_BYTES = PARSE_WIDTH + 4,
  localparam int BLOCK_BITS  = 18 - LANE_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic                         compressed,

  // stepped window
  input  logic                         stepped_valid,
  output logic                         stepped_take,
  input  logic [8*BLOCK_BYTES-1:0]     stepped_bytes,
  input  logic                         stepped_first,
  input  logic                         stepped_last,
  input  logic [LANE_BITS:0]           stepped_length,
  input  logic [LANE_BITS+3:0]         stepped_tag_room,
  input  logic [17:0]                  stepped_literal_room,
  input  logic [17:0]                  stepped_window_base,
  input  logic [17:0]                  stepped_stage_room,
  input  logic [W-1:0][LANE_BITS-1:0]  stepped_step,
  input  logic                         decode_empty,

  // chained window for issue
  output logic                         chain_valid,
  input  logic                         chain_take,
  input  logic                         chain_begin,
  output logic [8*W-1:0]               chain_bytes,
  output logic                         chain_first,
  output logic                         chain_last,
  output logic [LANE_BITS:0]           chain_length,
  output logic [LANE_BITS+3:0]         chain_tag_room,
  output logic [17:0]                  chain_literal_room,
  output logic [17:0]                  chain_window_base,
  output logic [17:0]                  chain_stage_room,
  output logic [16:0]                  chain_preamble_value,
  output logic                         chain_preamble_bad,
  output logic [W-1:0][1:0]            chain_kind,
  output logic [W-1:0][LANE_BITS+1:0]  chain_data_start,
  output logic [W-1:0][17:0]           chain_next_tag,
  output logic [W-1:0][16:0]           chain_value,
  output logic [W-1:0][6:0]            chain_copy_length,
  output logic [W-1:0][LANE_BITS-1:0]  chain_step,
  output logic [W-1:0][LANE_BITS:0]    chain_segment_literal,
  output logic [W-1:0][LANE_BITS:0]    chain_segment_count,
  output logic [W-1:0][LANE_BITS:0]    chain_segment_tag,
  output logic [W-1:0][LANE_BITS:0]    chain_copy_reach,
  output logic [W-1:0]                 chain_next_real,

  // start state of the window in issue
  output logic [LANE_BITS:0]           start_literal,
  output logic [LANE_BITS:0]           start_count,
  output logic [LANE_BITS:0]           start_tag,
  output logic [LANE_BITS-1:0]         start_literal_tag,
  output logic                         start_literal_new,
  output logic                         literal_through
);

  localparam logic [LANE_BITS:0] FULL = (LANE_BITS+1)'(W);

  // -------------------------------------------------------------------------
  // Element decoders
  // -------------------------------------------------------------------------

  logic [W-1:0][1:0]           kind_d;
  logic [W-1:0][LANE_BITS+1:0] data_start_d;
  logic [W-1:0][17:0]          next_tag_d;
  logic [W-1:0][16:0]          value_d;
  logic [W-1:0][6:0]           copy_length_d;

  for (genvar offset = 0; offset < W; offset++) begin : g_tag
    tag_decoder #(
      .PARSE_WIDTH (PARSE_WIDTH),
      .OFFSET      (offset)
    ) u_tag (
      .tag_bytes   (stepped_bytes[8*offset +: 40]),
      .kind        (kind_d[offset]),
      .data_start  (data_start_d[offset]),
      .next_tag    (next_tag_d[offset]),
      .value       (value_d[offset]),
      .copy_length (copy_length_d[offset])
    );
  end

  // -------------------------------------------------------------------------
  // Segments for issue
  // -------------------------------------------------------------------------

  // The segment of a literal tag is its bytes in this window and the tag
  // after them, that of a copy tag the copy alone. Next-real tells whether
  // the tag after an offset is a real tag of the window, and the reach how
  // far a copy may go behind literal lanes of its slice.
  logic [W-1:0][LANE_BITS:0] segment_literal_d;
  logic [W-1:0][LANE_BITS:0] segment_count_d;
  logic [W-1:0][LANE_BITS:0] segment_tag_d;
  logic [W-1:0][LANE_BITS:0] copy_reach_d;
  logic [W-1:0]              next_real_d;

  always_comb begin
    for (int offset = 0; offset < W; offset++) begin
      logic [LANE_BITS:0] first;
      logic [LANE_BITS:0] last;
      logic [LANE_BITS:0] clip;
      first = (data_start_d[offset] > (LANE_BITS+2)'(W)) ? FULL : (LANE_BITS+1)'(data_start_d[offset]);
      last = (stepped_step[offset] != LANE_BITS'(offset)) ? {1'b0, stepped_step[offset]} : FULL;
      clip = (last > stepped_length) ? stepped_length : last;
      if (kind_d[offset] == 2'd0) begin
        segment_literal_d[offset] = first;
        segment_tag_d[offset] = last;
        segment_count_d[offset] = (clip > first) ? clip - first : '0;
      end
      else begin
        segment_literal_d[offset] = (LANE_BITS+1)'(offset);
        segment_tag_d[offset] = (LANE_BITS+1)'(offset);
        segment_count_d[offset] = '0;
      end
      copy_reach_d[offset] = (value_d[offset] >= 17'(W)) ? FULL : value_d[offset][LANE_BITS:0];
      next_real_d[offset] = (stepped_step[offset] != LANE_BITS'(offset)) && ({1'b0, stepped_step[offset]} < stepped_length);
    end
  end

  // -------------------------------------------------------------------------
  // Preamble (uncompressed length varint)
  // -------------------------------------------------------------------------

  logic [2:0]  varint_length;
  logic [34:0] varint_value;
  logic        varint_open;

  always_comb begin
    varint_length = 3'd0;
    varint_value = '0;
    varint_open = 1'b1;
    for (int index = 0; index < 5; index++) begin
      if (varint_open) begin
        varint_value = varint_value | (35'(stepped_bytes[8*index +: 7]) << (7*index));
        varint_length = 3'(index + 1);
        varint_open = stepped_bytes[8*index + 7];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pointer jumping
  // -------------------------------------------------------------------------

  // Every element takes at least two bytes, so a chain holds at most W/2
  // tags and its last one is reached after 2^(LANE_BITS-1) steps.
  localparam int LEVELS = LANE_BITS - 1;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [W-1:0][LANE_BITS-1:0] jump;

    if (level == 0) begin : g_first
      assign jump = stepped_step;
    end
    else begin : g_double
      always_comb begin
        for (int offset = 0; offset < W; offset++) begin
          jump[offset] = g_level[level-1].jump[g_level[level-1].jump[offset]];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Chained window register
  // -------------------------------------------------------------------------

  logic [W-1:0][LANE_BITS-1:0] chain_last_tag;
  logic                        load;
  logic                        load_enable;
  logic                        load_clock;

  assign stepped_take = !chain_valid || chain_take;
  assign load = stepped_take && stepped_valid;
  assign load_enable = load || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end
    else if (flush) begin
      chain_valid <= 1'b0;
    end
    else if (stepped_take) begin
      chain_valid <= stepped_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    chain_bytes <= stepped_bytes[8*W-1:0];
    chain_first <= stepped_first;
    chain_last <= stepped_last;
    chain_length <= stepped_length;
    chain_tag_room <= stepped_tag_room;
    chain_literal_room <= stepped_literal_room;
    chain_window_base <= stepped_window_base;
    chain_stage_room <= stepped_stage_room;
    chain_preamble_value <= (varint_value > 35'h10000) ? 17'h1FFFF : varint_value[16:0];
    chain_preamble_bad <= varint_open || (7'(varint_length) > 7'(stepped_tag_room)) || (varint_value > 35'h10000);
    chain_kind <= kind_d;
    chain_data_start <= data_start_d;
    chain_next_tag <= next_tag_d;
    chain_value <= value_d;
    chain_copy_length <= copy_length_d;
    chain_step <= stepped_step;
    chain_segment_literal <= segment_literal_d;
    chain_segment_count <= segment_count_d;
    chain_segment_tag <= segment_tag_d;
    chain_copy_reach <= copy_reach_d;
    chain_next_real <= next_real_d;
    chain_last_tag <= g_level[LEVELS].jump;
  end

  // -------------------------------------------------------------------------
  // Start-offset carry
  // -------------------------------------------------------------------------

  // Carry to the next window: windows until its next tag (1 for the next
  // window itself, more inside a long literal), the tag offset, and the
  // first literal byte in the next window.
  logic [BLOCK_BITS-1:0] carry_blocks;
  logic [LANE_BITS-1:0]  carry_tag;
  logic [2:0]            carry_literal;
  logic                  skipping;
  logic [LANE_BITS-1:0]  exit_from;
  logic [17:0]           exit_next;

  assign skipping = carry_blocks > BLOCK_BITS'(1);
  assign exit_from = chain_last_tag[carry_tag];
  assign exit_next = chain_next_tag[exit_from];

  // With nothing between the aligner and issue, the next window lies wholly
  // inside literal data, so its look-ahead bytes are never decoded.
  assign literal_through = decode_empty && !chain_valid && skipping;

  // The first window of a chunk starts after the preamble, which enters the
  // carry as the window enters issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_blocks <= BLOCK_BITS'(1);
      carry_tag <= '0;
      carry_literal <= '0;
    end
    else if (flush) begin
      carry_blocks <= BLOCK_BITS'(1);
      carry_tag <= '0;
      carry_literal <= '0;
    end
    else if (load && stepped_first) begin
      carry_blocks <= BLOCK_BITS'(1);
      carry_tag <= LANE_BITS'(varint_length);
      carry_literal <= varint_length;
    end
    else if (chain_begin) begin
      if (skipping) begin
        carry_blocks <= carry_blocks - BLOCK_BITS'(1);
        carry_literal <= 3'd0;
      end
      else begin
        carry_blocks <= exit_next[17:LANE_BITS];
        carry_tag <= exit_next[LANE_BITS-1:0];
        if (chain_kind[exit_from] != 2'd0) begin
          carry_literal <= 3'(exit_next[LANE_BITS-1:0]);
        end
        else if (chain_data_start[exit_from] > (LANE_BITS+2)'(W)) begin
          carry_literal <= 3'(chain_data_start[exit_from] - (LANE_BITS+2)'(W));
        end
        else begin
          carry_literal <= 3'd0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Start state
  // -------------------------------------------------------------------------

  logic [LANE_BITS:0] tag_wide;
  logic [LANE_BITS:0] literal_wide;
  logic [LANE_BITS:0] tag_clip;

  assign tag_wide = {1'b0, carry_tag};
  assign literal_wide = (LANE_BITS+1)'(carry_literal);
  assign tag_clip = (tag_wide < chain_length) ? tag_wide : chain_length;

  always_comb begin
    start_literal_tag = carry_tag;
    start_literal_new = 1'b0;
    if (!compressed) begin
      start_literal = '0;
      start_tag = FULL;
      start_count = chain_length;
    end
    else if (skipping) begin
      start_literal = literal_wide;
      start_tag = FULL;
      start_count = (chain_length > literal_wide) ? chain_length - literal_wide : '0;
    end
    else if (literal_wide != tag_wide) begin
      start_literal = literal_wide;
      start_tag = tag_wide;
      start_count = (tag_clip > literal_wide) ? tag_clip - literal_wide : '0;
    end
    else if (tag_wide >= chain_length) begin
      start_literal = FULL;
      start_tag = FULL;
      start_count = '0;
    end
    else begin
      start_literal = chain_segment_literal[carry_tag];
      start_tag = chain_segment_tag[carry_tag];
      start_count = chain_segment_count[carry_tag];
      start_literal_new = chain_kind[carry_tag] == 2'd0;
    end
  end

endmodule
