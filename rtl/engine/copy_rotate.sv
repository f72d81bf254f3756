// ---------------------------------------------------------------------------
// copy_rotate.sv    Replicate and rotate of copy bytes, literal merge
// ---------------------------------------------------------------------------

module copy_rotate #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   chunk_start,

  input  logic                                   rotate_valid,
  input  logic [15:0][7:0]                       rotate_source,
  input  logic [PARSE_WIDTH-1:0]                 rotate_forward,
  input  logic [PARSE_WIDTH-1:0][LANE_BITS-1:0]  rotate_forward_position,
  input  logic [PARSE_WIDTH-1:0]                 rotate_copy,
  input  logic [PARSE_WIDTH-1:0]                 rotate_literal_lane,
  input  logic [PARSE_WIDTH-1:0][3:0]            rotate_index,
  input  logic [PARSE_WIDTH-1:0][7:0]            rotate_literal,
  input  logic [15:0]                            rotate_dst,
  input  logic [LANE_BITS:0]                     rotate_count,
  input  logic                                   rotate_last,
  input  logic [2:0]                             rotate_status,

  output logic                                   merged_valid,
  output logic                                   merged_fresh,
  output logic [8*PARSE_WIDTH-1:0]               merged_data,
  output logic [15:0]                            merged_dst,
  output logic [LANE_BITS:0]                     merged_count,
  output logic [PARSE_WIDTH:0]                   merged_count_select,
  output logic                                   merged_last,
  output logic [2:0]                             merged_status
);

  localparam int W = PARSE_WIDTH;

  logic [W-1:0][7:0]  merged_next;
  logic               gated_clock;

  // Positions are right-aligned: the slice's last byte is at position W-1.
  // A copy byte of the previous slice, still in flight at the select stage,
  // comes from the merged register itself.
  always_comb begin
    for (int position = 0; position < W; position++) begin
      if (rotate_copy[position] && rotate_forward[position]) begin
        merged_next[position] = merged_data[8*rotate_forward_position[position] +: 8];
      end
      else if (rotate_copy[position]) begin
        merged_next[position] = rotate_source[rotate_index[position]];
      end
      else if (rotate_literal_lane[position]) begin
        merged_next[position] = rotate_literal[position];
      end
      else begin
        merged_next[position] = 8'h00;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merged slice register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_fresh <= 1'b0;
    end
    else begin
      merged_valid <= rotate_valid;
      if (chunk_start) begin
        merged_fresh <= 1'b0;
      end
      else if (rotate_valid) begin
        merged_fresh <= 1'b1;
      end
    end
  end

  // Holds the newest slice for forwarding between valid slices
  clock_gate u_gate (
    .clk         (clk),
    .enable      (rotate_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    merged_data <= merged_next;
    merged_dst <= rotate_dst;
    merged_count <= rotate_count;
    merged_count_select <= (PARSE_WIDTH + 1)'(1) << rotate_count;
    merged_last <= rotate_last;
    merged_status <= rotate_status;
  end

endmodule
