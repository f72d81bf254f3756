// ---------------------------------------------------------------------------
// parse_decode.sv    Next-tag steps at every offset and first jump
// ---------------------------------------------------------------------------

module parse_decode #(
  parameter  int PARSE_WIDTH = 16,
  localparam int W           = PARSE_WIDTH,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH),
  localparam int BLOCK_BYTES = PARSE_WIDTH + 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,

  // parse window
  input  logic                         block_valid,
  output logic                         block_take,
  input  logic [8*BLOCK_BYTES-1:0]     block_bytes,
  input  logic                         block_first,
  input  logic                         block_last,
  input  logic [LANE_BITS:0]           block_length,
  input  logic [LANE_BITS+3:0]         block_tag_room,
  input  logic [17:0]                  block_literal_room,
  input  logic [17:0]                  block_window_base,
  input  logic [17:0]                  block_stage_room,

  // stepped window
  output logic                         stepped_valid,
  input  logic                         stepped_take,
  output logic [8*BLOCK_BYTES-1:0]     stepped_bytes,
  output logic                         stepped_first,
  output logic                         stepped_last,
  output logic [LANE_BITS:0]           stepped_length,
  output logic [LANE_BITS+3:0]         stepped_tag_room,
  output logic [17:0]                  stepped_literal_room,
  output logic [17:0]                  stepped_window_base,
  output logic [17:0]                  stepped_stage_room,
  output logic [W-1:0][LANE_BITS-1:0]  step,
  output logic [W-1:0][LANE_BITS-1:0]  step2
);

  // -------------------------------------------------------------------------
  // Step of every offset
  // -------------------------------------------------------------------------

  // Only the next-tag offset is decoded here; the decoders of the chain
  // stage give the element fields one cycle later.
  logic [W-1:0][LANE_BITS-1:0] step_d;
  logic [W-1:0][LANE_BITS-1:0] step2_d;

  for (genvar offset = 0; offset < W; offset++) begin : g_step
    parse_tag_step #(
      .PARSE_WIDTH (PARSE_WIDTH),
      .OFFSET      (offset)
    ) u_step (
      .tag_bytes   (block_bytes[8*offset +: 16]),
      .length_high (block_bytes[8*offset + 16 +: 24]),
      .step        (step_d[offset])
    );
  end

  // First pointer jump: two elements from every offset
  always_comb begin
    for (int offset = 0; offset < W; offset++) begin
      step2_d[offset] = step_d[step_d[offset]];
    end
  end

  // -------------------------------------------------------------------------
  // Stepped window register
  // -------------------------------------------------------------------------

  logic load;
  logic load_enable;
  logic load_clock;

  assign block_take = !stepped_valid || stepped_take;
  assign load = block_take && block_valid;
  assign load_enable = load || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped_valid <= 1'b0;
    end
    else if (flush) begin
      stepped_valid <= 1'b0;
    end
    else if (block_take) begin
      stepped_valid <= block_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    stepped_bytes <= block_bytes;
    stepped_first <= block_first;
    stepped_last <= block_last;
    stepped_length <= block_length;
    stepped_tag_room <= block_tag_room;
    stepped_literal_room <= block_literal_room;
    stepped_window_base <= block_window_base;
    stepped_stage_room <= block_stage_room;
    step <= step_d;
    step2 <= step2_d;
  end

endmodule
