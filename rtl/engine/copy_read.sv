// ---------------------------------------------------------------------------
// copy_read.sv    Copy source planning and two-line window select
// ---------------------------------------------------------------------------

module copy_read #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Slice at acceptance
  input  logic                                   slice_accept,
  input  logic [15:0]                            slice_dst,
  input  logic [LANE_BITS:0]                     slice_count,
  input  logic [8*PARSE_WIDTH-1:0]               slice_literal,
  input  logic                                   slice_copy,
  input  logic [LANE_BITS-1:0]                   slice_copy_lane,
  input  logic [15:0]                            slice_copy_base,
  input  logic [3:0]                             slice_copy_phase,
  input  logic [16:0]                            slice_copy_distance,
  input  logic                                   slice_last,
  input  logic [2:0]                             slice_status,

  // Newest merged slice
  input  logic                                   merged_fresh,
  input  logic [15:0]                            merged_dst,
  input  logic [LANE_BITS:0]                     merged_count,
  input  logic [8*PARSE_WIDTH-1:0]               merged_data,

  // Select stage sources
  input  logic [15:0][127:0]                     bank_read_data,
  input  logic [15:0]                            slot_valid,
  input  logic [15:0][7:0]                       slot_tag,
  input  logic [15:0][127:0]                     slot_data,
  input  logic [127:0]                           open_data,
  input  logic [16:0]                            landed_end,
  input  logic                                   plan_rb,
  input  logic [11:0]                            plan_rb_line,
  output logic                                   rb_data_valid,
  output logic [255:0]                           rb_data,

  // Merge stage
  output logic                                   rotate_valid,
  output logic [15:0][7:0]                       rotate_source,
  output logic [PARSE_WIDTH-1:0]                 rotate_forward,
  output logic [PARSE_WIDTH-1:0][LANE_BITS-1:0]  rotate_forward_position,
  output logic [PARSE_WIDTH-1:0]                 rotate_copy,
  output logic [PARSE_WIDTH-1:0]                 rotate_literal_lane,
  output logic [PARSE_WIDTH-1:0][3:0]            rotate_index,
  output logic [PARSE_WIDTH-1:0][7:0]            rotate_literal,
  output logic [15:0]                            rotate_dst,
  output logic [LANE_BITS:0]                     rotate_count,
  output logic                                   rotate_last,
  output logic [2:0]                             rotate_status
);

  localparam int W = PARSE_WIDTH;

  // ---------------------------------------------------------------------------
  // Acceptance stage
  // ---------------------------------------------------------------------------
  logic                  short_copy;
  logic [W-1:0][3:0]     lane_source;
  logic [2*W-1:0][7:0]   literal_wide;
  logic [2*W-1:0][7:0]   literal_shifted;
  logic [W-1:0][7:0]     literal_aligned;
  logic [LANE_BITS+1:0]  copy_start;

  // Copy lane m reads source byte m, or (phase + m) mod d below 16
  function automatic logic [3:0] lane_modulo(input int lane, input logic [3:0] divisor);
    lane_modulo = 4'(lane);
    for (int value = 1; value < 16; value++) begin
      if (divisor == 4'(value)) begin
        lane_modulo = 4'(lane % value);
      end
    end
  endfunction

  assign short_copy = (slice_copy_distance[16:4] == '0);

  always_comb begin
    for (int lane = 0; lane < W; lane++) begin
      logic [4:0] wrapped;
      wrapped = {1'b0, slice_copy_phase} + {1'b0, lane_modulo(lane, slice_copy_distance[3:0])};
      if (wrapped >= {1'b0, slice_copy_distance[3:0]}) begin
        wrapped = wrapped - {1'b0, slice_copy_distance[3:0]};
      end
      lane_source[lane] = short_copy ? wrapped[3:0] : 4'(lane);
    end
  end

  // Literal lanes right-aligned: lane i goes to position i + W - count
  assign literal_wide = {slice_literal, {(8*W){1'b0}}};
  assign literal_shifted = literal_wide >> (8 * slice_count);
  assign literal_aligned = literal_shifted[W-1:0];

  assign copy_start = (LANE_BITS + 2)'(W) - (LANE_BITS + 2)'(slice_count) + (LANE_BITS + 2)'(slice_copy_lane);

  // ---------------------------------------------------------------------------
  // Plan stage
  // ---------------------------------------------------------------------------
  logic                  plan_valid;
  logic [15:0]           plan_dst;
  logic [LANE_BITS:0]    plan_count;
  logic [W-1:0][7:0]     plan_literal;
  logic                  plan_copy;
  logic [LANE_BITS+1:0]  plan_copy_start;
  logic [W-1:0][3:0]     plan_lane_source;
  logic [15:0]           plan_base;
  logic                  plan_last;
  logic [2:0]            plan_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end
    else begin
      plan_valid <= slice_accept;
    end
  end

  always_ff @(posedge clk) begin
    plan_dst <= slice_dst;
    plan_count <= slice_count;
    plan_literal <= literal_aligned;
    plan_copy <= slice_copy;
    plan_copy_start <= copy_start;
    plan_lane_source <= lane_source;
    plan_base <= slice_copy_base;
    plan_last <= slice_last;
    plan_status <= slice_status;
  end

  // Copy and literal positions of the right-aligned merged vector
  logic [W-1:0]       plan_copy_lane;
  logic [W-1:0]       plan_literal_lane;
  logic [W-1:0][3:0]  plan_index;

  always_comb begin
    for (int position = 0; position < W; position++) begin
      logic [LANE_BITS+1:0] lane;
      lane = (LANE_BITS + 2)'(position) - plan_copy_start;
      plan_copy_lane[position] = plan_copy && ((LANE_BITS + 2)'(position) >= plan_copy_start);
      plan_literal_lane[position] = !plan_copy_lane[position] && ((LANE_BITS + 2)'(position) + (LANE_BITS + 2)'(plan_count) >= (LANE_BITS + 2)'(W));
      plan_index[position] = plan_lane_source[lane[LANE_BITS-1:0]];
    end
  end

  // Bytes that the next merged slice will hold at the select stage
  logic                          plan_overlay_valid;
  logic [15:0]                   plan_overlay_dst;
  logic [LANE_BITS:0]            plan_overlay_count;
  logic [15:0]                   plan_overlay;
  logic [15:0][LANE_BITS-1:0]    plan_overlay_position;

  assign plan_overlay_valid = rotate_valid || merged_fresh;
  assign plan_overlay_dst = rotate_valid ? rotate_dst : merged_dst;
  assign plan_overlay_count = rotate_valid ? rotate_count : merged_count;

  window_overlay_index #(
    .PARSE_WIDTH (W)
  ) u_plan_overlay (
    .source_base (plan_base),
    .slice_valid (plan_overlay_valid),
    .slice_dst   (plan_overlay_dst),
    .slice_count (plan_overlay_count),
    .overlay     (plan_overlay),
    .position    (plan_overlay_position)
  );

  // ---------------------------------------------------------------------------
  // Select stage
  // ---------------------------------------------------------------------------
  logic                          select_valid;
  logic [15:0]                   select_dst;
  logic [LANE_BITS:0]            select_count;
  logic [W-1:0][7:0]             select_literal;
  logic [W-1:0]                  select_copy_lane;
  logic [W-1:0]                  select_literal_lane;
  logic [W-1:0][3:0]             select_index;
  logic [15:0]                   select_base;
  logic                          select_last;
  logic [2:0]                    select_status;
  logic [15:0]                   select_overlay;
  logic [15:0][LANE_BITS-1:0]    select_overlay_position;
  logic                          select_rb;
  logic [11:0]                   first_line;
  logic [11:0]                   plan_first_line;
  logic [15:0]                   first_bank;
  logic [15:0]                   second_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_rb <= 1'b0;
    end
    else begin
      select_valid <= plan_valid;
      select_rb <= plan_rb;
    end
  end

  // Line pair of the select stage: the read-back's, or the copy's. The
  // bank selects are decoded here, off the read data path.
  assign plan_first_line = plan_rb ? plan_rb_line : plan_base[15:4];

  always_ff @(posedge clk) begin
    first_line <= plan_first_line;
    first_bank <= 16'd1 << plan_first_line[3:0];
    second_bank <= 16'd1 << (plan_first_line[3:0] + 4'd1);
  end

  always_ff @(posedge clk) begin
    select_dst <= plan_dst;
    select_count <= plan_count;
    select_literal <= plan_literal;
    select_copy_lane <= plan_copy_lane;
    select_literal_lane <= plan_literal_lane;
    select_index <= plan_index;
    select_base <= plan_base;
    select_last <= plan_last;
    select_status <= plan_status;
    select_overlay <= plan_overlay;
    select_overlay_position <= plan_overlay_position;
  end

  logic [11:0]         second_line;
  logic [12:0]         landed_line;
  logic [15:0]         slot_hit;
  logic [15:0][127:0]  bank_line;
  logic [127:0]        first_selected;
  logic [127:0]        second_selected;
  logic [127:0]        first_source;
  logic [127:0]        second_source;
  logic [31:0][7:0]    source_pair;
  logic [15:0][7:0]    source_bytes;
  logic [15:0][7:0]    source_forwarded;

  assign second_line = first_line + 12'd1;
  assign landed_line = landed_end[16:4];

  // Lines not yet written to the window come from their slot
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      slot_hit[bank] = !select_rb && slot_valid[bank] && (((4'(bank) == first_line[3:0]) && (slot_tag[bank] == first_line[11:4])) || ((4'(bank) == second_line[3:0]) && (slot_tag[bank] == second_line[11:4])));
      bank_line[bank] = slot_hit[bank] ? slot_data[bank] : bank_read_data[bank];
    end
  end

  // Two-line select, right after the macro access. Read data goes through
  // this select and the source shift into the merge stage register, or
  // straight to the parse half's register as read-back data.
  always_comb begin
    first_selected = '0;
    second_selected = '0;
    for (int bank = 0; bank < 16; bank++) begin
      first_selected = first_selected | ({128{first_bank[bank]}} & bank_line[bank]);
      second_selected = second_selected | ({128{second_bank[bank]}} & bank_line[bank]);
    end
  end
  assign rb_data = {second_selected, first_selected};
  assign rb_data_valid = select_rb;

  // The open line is not in a slot yet
  assign first_source = ({1'b0, first_line} == landed_line) ? open_data : first_selected;
  assign second_source = ({1'b0, second_line} == landed_line) ? open_data : second_selected;

  assign source_pair = {second_source, first_source};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [4:0] pick;
      pick = 5'(lane) + {1'b0, select_base[3:0]};
      source_bytes[lane] = source_pair[pick];
      source_forwarded[lane] = select_overlay[lane] ? merged_data[8*select_overlay_position[lane] +: 8] : source_bytes[lane];
    end
  end

  // Bytes that the next merged slice will hold at the merge stage
  logic                          select_next_valid;
  logic [15:0]                   select_next_dst;
  logic [LANE_BITS:0]            select_next_count;
  logic [15:0]                   select_next_overlay;
  logic [15:0][LANE_BITS-1:0]    select_next_position;

  assign select_next_valid = rotate_valid || merged_fresh;
  assign select_next_dst = rotate_valid ? rotate_dst : merged_dst;
  assign select_next_count = rotate_valid ? rotate_count : merged_count;

  window_overlay_index #(
    .PARSE_WIDTH (W)
  ) u_select_overlay (
    .source_base (select_base),
    .slice_valid (select_next_valid),
    .slice_dst   (select_next_dst),
    .slice_count (select_next_count),
    .overlay     (select_next_overlay),
    .position    (select_next_position)
  );

  // A copy byte that the next merged slice holds is taken from it directly,
  // so that the merge stage needs only one select behind that register
  logic [W-1:0]                  select_forward;
  logic [W-1:0][LANE_BITS-1:0]   select_forward_position;

  always_comb begin
    for (int position = 0; position < W; position++) begin
      select_forward[position] = select_next_overlay[select_index[position]];
      select_forward_position[position] = select_next_position[select_index[position]];
    end
  end

  // ---------------------------------------------------------------------------
  // Merge stage registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end
    else begin
      rotate_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate_source <= source_forwarded;
    rotate_forward <= select_forward;
    rotate_forward_position <= select_forward_position;
    rotate_copy <= select_copy_lane;
    rotate_literal_lane <= select_literal_lane;
    rotate_index <= select_index;
    rotate_literal <= select_literal;
    rotate_dst <= select_dst;
    rotate_count <= select_count;
    rotate_last <= select_last;
    rotate_status <= select_status;
  end

endmodule
