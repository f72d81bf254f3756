// ---------------------------------------------------------------------------
// element_issue.sv    Literal and copy slice planning along the chain
// ---------------------------------------------------------------------------

module element_issue #(
  parameter  int PARSE_WIDTH = 16,
  localparam int W           = PARSE_WIDTH,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic                         go,
  input  logic                         halt,
  input  logic                         compressed,
  input  logic [16:0]                  uncompressed_room,
  input  logic                         uncompressed_bad,

  // chained window
  input  logic                         chain_valid,
  output logic                         chain_take,
  output logic                         chain_begin,
  input  logic [8*W-1:0]               chain_bytes,
  input  logic                         chain_first,
  input  logic                         chain_last,
  input  logic [LANE_BITS:0]           chain_length,
  input  logic [LANE_BITS+3:0]         chain_tag_room,
  input  logic [17:0]                  chain_literal_room,
  input  logic [17:0]                  chain_window_base,
  input  logic [17:0]                  chain_stage_room,
  input  logic [16:0]                  chain_preamble_value,
  input  logic                         chain_preamble_bad,
  input  logic [W-1:0][1:0]            chain_kind,
  input  logic [W-1:0][LANE_BITS+1:0]  chain_data_start,
  input  logic [W-1:0][17:0]           chain_next_tag,
  input  logic [W-1:0][16:0]           chain_value,
  input  logic [W-1:0][6:0]            chain_copy_length,
  input  logic [W-1:0][LANE_BITS-1:0]  chain_step,
  input  logic [W-1:0][LANE_BITS:0]    chain_segment_literal,
  input  logic [W-1:0][LANE_BITS:0]    chain_segment_count,
  input  logic [W-1:0][LANE_BITS:0]    chain_segment_tag,
  input  logic [W-1:0][LANE_BITS:0]    chain_copy_reach,
  input  logic [W-1:0]                 chain_next_real,
  input  logic [LANE_BITS:0]           start_literal,
  input  logic [LANE_BITS:0]           start_count,
  input  logic [LANE_BITS:0]           start_tag,
  input  logic [LANE_BITS-1:0]         start_literal_tag,
  input  logic                         start_literal_new,

  // planned slice
  output logic                         plan_valid,
  output logic [LANE_BITS:0]           plan_literal_count,
  output logic [LANE_BITS:0]           plan_piece,
  output logic [8*W-1:0]               plan_lanes,
  output logic                         plan_copy,
  output logic                         plan_copy_first,
  output logic [16:0]                  plan_distance,
  output logic [7:0]                   plan_copy_need,
  output logic                         plan_copy_tag_past,
  output logic                         plan_copy_staged,
  output logic [14:0]                  plan_copy_line,
  output logic                         plan_literal_new,
  output logic [16:0]                  plan_literal_length,
  output logic                         plan_literal_past,
  output logic                         plan_literal_staged,
  output logic [14:0]                  plan_literal_line,
  output logic                         plan_first,
  output logic [16:0]                  plan_room,
  output logic                         plan_bad_start,
  output logic                         plan_end
);

  localparam logic [LANE_BITS:0] FULL = (LANE_BITS+1)'(W);

  // -------------------------------------------------------------------------
  // Walk state
  // -------------------------------------------------------------------------

  // A segment is the literal bytes [literal, literal + count) of the window,
  // then the element at tag: a copy piece, or a literal whose bytes follow
  // in the next slice.
  typedef struct packed {
    logic [LANE_BITS:0]   literal;
    logic [LANE_BITS:0]   count;
    logic [LANE_BITS:0]   tag;
    logic [LANE_BITS-1:0] literal_tag;
    logic                 literal_new;
  } segment_t;

  localparam segment_t EMPTY = '{literal: FULL, count: '0, tag: FULL, literal_tag: '0, literal_new: 1'b0};

  logic       fresh;
  segment_t   state;
  logic       state_copying;
  logic [6:0] state_copy_left;
  segment_t   now;
  logic       now_copying;

  assign now.literal = fresh ? start_literal : state.literal;
  assign now.count = fresh ? start_count : state.count;
  assign now.tag = fresh ? start_tag : state.tag;
  assign now.literal_tag = fresh ? start_literal_tag : state.literal_tag;
  assign now.literal_new = fresh ? start_literal_new : state.literal_new;
  assign now_copying = !fresh && state_copying;

  // -------------------------------------------------------------------------
  // Slice of this cycle
  // -------------------------------------------------------------------------

  logic [LANE_BITS-1:0]      tag_index;
  logic                      tag_here;
  logic                      copy_tag;
  logic                      literal_follows;
  logic [LANE_BITS:0]        lanes_free;
  logic                      copy_start;
  logic                      copy_deferred;
  logic                      copy_any;
  logic [6:0]                copy_total;
  logic                      copy_done;
  logic [LANE_BITS:0]        piece;

  assign tag_index = now.tag[LANE_BITS-1:0];
  assign tag_here = !now_copying && (now.tag < chain_length);
  assign copy_tag = tag_here && (chain_kind[tag_index] != 2'd0);
  assign literal_follows = tag_here && (chain_kind[tag_index] == 2'd0);

  // Every source byte of a slice must come from an earlier slice. Behind
  // literal lanes, a copy with an offset d below W therefore takes at most
  // d minus the literal lanes, and waits for the next slice when that is 0.
  assign lanes_free = (now.count == '0) ? FULL : ((chain_copy_reach[tag_index] > now.count) ? chain_copy_reach[tag_index] - now.count : '0);
  assign copy_start = copy_tag && (lanes_free != '0);
  assign copy_deferred = copy_tag && (lanes_free == '0);
  assign copy_any = now_copying || copy_start;
  assign copy_total = now_copying ? state_copy_left : chain_copy_length[tag_index];
  assign copy_done = copy_total <= 7'(lanes_free);
  assign piece = !copy_any ? '0 : (copy_done ? (LANE_BITS+1)'(copy_total) : lanes_free);

  // -------------------------------------------------------------------------
  // Next state
  // -------------------------------------------------------------------------

  // Segment of the tag after the copy, and of the tag at the current
  // position when a literal follows a literal.
  logic [LANE_BITS-1:0] after_index;
  segment_t             after_copy;
  segment_t             after_literal;

  assign after_index = chain_step[tag_index];

  always_comb begin
    after_copy.literal_tag = after_index;
    after_copy.literal_new = chain_kind[after_index] == 2'd0;
    after_copy.literal = chain_segment_literal[after_index];
    after_copy.count = chain_segment_count[after_index];
    after_copy.tag = chain_segment_tag[after_index];
    if (!chain_next_real[tag_index]) begin
      after_copy = EMPTY;
    end
  end

  always_comb begin
    after_literal.literal_tag = tag_index;
    after_literal.literal_new = 1'b1;
    after_literal.literal = chain_segment_literal[tag_index];
    after_literal.count = chain_segment_count[tag_index];
    after_literal.tag = chain_segment_tag[tag_index];
  end

  segment_t   next;
  logic       next_copying;
  logic [6:0] next_copy_left;
  logic       next_empty;

  always_comb begin
    next_copying = 1'b0;
    next_copy_left = copy_total - 7'(piece);
    if (copy_any && !copy_done) begin
      next = EMPTY;
      next.tag = now.tag;
      next_copying = 1'b1;
    end
    else if (copy_any) begin
      next = after_copy;
    end
    else if (copy_deferred) begin
      next = EMPTY;
      next.literal = now.tag;
      next.tag = now.tag;
    end
    else if (literal_follows) begin
      next = after_literal;
    end
    else begin
      next = EMPTY;
    end
  end

  // The window leaves issue with its last slice.
  assign next_empty = (copy_any && copy_done && !chain_next_real[tag_index]) || (!copy_any && !copy_deferred && !literal_follows);

  logic fire;

  assign fire = chain_valid && go && !halt;
  assign chain_take = fire && next_empty;
  assign chain_begin = fire && fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      state_copying <= 1'b0;
    end
    else if (flush) begin
      fresh <= 1'b1;
      state_copying <= 1'b0;
    end
    else if (fire) begin
      fresh <= next_empty;
      state_copying <= next_copying;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      state <= next;
      state_copy_left <= next_copy_left;
    end
  end

  // -------------------------------------------------------------------------
  // Slice fields for the checks
  // -------------------------------------------------------------------------

  // The overrun rule covers elements whose tag starts inside the staged
  // region; its line limit comes from the offset just past the element.

  logic [8*W-1:0]        lane_source;
  logic [LANE_BITS+1:0]  copy_data_start;
  logic [14:0]           copy_window_line;
  logic [14:0]           literal_window_line;
  logic [17:0]           literal_next;

  assign lane_source = chain_bytes >> (8*now.literal);
  assign copy_data_start = chain_data_start[tag_index];
  assign copy_window_line = 15'((19'(chain_window_base) + 19'(copy_data_start)) >> 4);
  assign literal_next = chain_next_tag[now.literal_tag];
  assign literal_window_line = 15'((19'(chain_window_base) + 19'(literal_next)) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end
    else if (flush) begin
      plan_valid <= 1'b0;
    end
    else if (go) begin
      plan_valid <= fire;
    end
  end

  logic plan_enable;
  logic plan_clock;

  assign plan_enable = (go && fire) || !rst_n;

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_enable),
    .test_enable (scan_en),
    .gated_clk   (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan_literal_count <= now.count;
    plan_piece <= piece;
    plan_lanes <= lane_source;
    plan_copy <= copy_any;
    plan_copy_first <= copy_start;
    plan_distance <= chain_value[tag_index];
    plan_copy_need <= 8'(now.count) + 8'(chain_copy_length[tag_index]);
    plan_copy_tag_past <= (LANE_BITS+4)'(copy_data_start) > chain_tag_room;
    plan_copy_staged <= 18'(tag_index) < chain_stage_room;
    plan_copy_line <= copy_window_line;
    plan_literal_new <= !now_copying && now.literal_new;
    plan_literal_length <= chain_value[now.literal_tag];
    plan_literal_past <= (literal_next > chain_literal_room) || ((LANE_BITS+4)'(chain_data_start[now.literal_tag]) > chain_tag_room);
    plan_literal_staged <= 18'(now.literal_tag) < chain_stage_room;
    plan_literal_line <= literal_window_line;
    plan_first <= fresh && chain_first;
    plan_room <= compressed ? chain_preamble_value : uncompressed_room;
    plan_bad_start <= compressed ? chain_preamble_bad : uncompressed_bad;
    plan_end <= chain_last && next_empty;
  end

endmodule
