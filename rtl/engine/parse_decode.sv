// ---------------------------------------------------------------------------
// parse_decode.sv    Parse window hold and next-tag steps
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
  output logic                         decode_empty
);

  // -------------------------------------------------------------------------
  // Window hold
  // -------------------------------------------------------------------------

  // A window formed while the stepped register cannot take it waits here.
  // The aligner then sees a registered take, and the late release of the
  // chain stage reaches only the two registers of this module.
  logic                     held_valid;
  logic [8*BLOCK_BYTES-1:0] held_bytes;
  logic                     held_first;
  logic                     held_last;
  logic [LANE_BITS:0]       held_length;
  logic [LANE_BITS+3:0]     held_tag_room;
  logic [17:0]              held_literal_room;
  logic [17:0]              held_window_base;
  logic [17:0]              held_stage_room;
  logic                     accept;
  logic                     hold_load;
  logic                     hold_enable;
  logic                     hold_clock;

  assign block_take = !held_valid;
  assign accept = !stepped_valid || stepped_take;
  assign hold_load = !held_valid && block_valid && !accept;
  assign hold_enable = hold_load || !rst_n;
  assign decode_empty = !held_valid && !stepped_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end
    else if (flush) begin
      held_valid <= 1'b0;
    end
    else if (held_valid) begin
      held_valid <= !accept;
    end
    else begin
      held_valid <= hold_load;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_bytes <= block_bytes;
    held_first <= block_first;
    held_last <= block_last;
    held_length <= block_length;
    held_tag_room <= block_tag_room;
    held_literal_room <= block_literal_room;
    held_window_base <= block_window_base;
    held_stage_room <= block_stage_room;
  end

  logic                     source_valid;
  logic [8*BLOCK_BYTES-1:0] source_bytes;

  assign source_valid = held_valid || block_valid;
  assign source_bytes = held_valid ? held_bytes : block_bytes;

  // -------------------------------------------------------------------------
  // Step of every offset
  // -------------------------------------------------------------------------

  // Only the next-tag offset is decoded here; the decoders of the chain
  // stage give the element fields one cycle later.
  logic [W-1:0][LANE_BITS-1:0] step_d;

  for (genvar offset = 0; offset < W; offset++) begin : g_step
    parse_tag_step #(
      .PARSE_WIDTH (PARSE_WIDTH),
      .OFFSET      (offset)
    ) u_step (
      .tag_bytes   (source_bytes[8*offset +: 16]),
      .length_high (source_bytes[8*offset + 16 +: 24]),
      .step        (step_d[offset])
    );
  end

  // -------------------------------------------------------------------------
  // Stepped window register
  // -------------------------------------------------------------------------

  logic load;
  logic load_enable;
  logic load_clock;

  assign load = accept && source_valid;
  assign load_enable = load || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped_valid <= 1'b0;
    end
    else if (flush) begin
      stepped_valid <= 1'b0;
    end
    else if (accept) begin
      stepped_valid <= source_valid;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    stepped_bytes <= source_bytes;
    stepped_first <= held_valid ? held_first : block_first;
    stepped_last <= held_valid ? held_last : block_last;
    stepped_length <= held_valid ? held_length : block_length;
    stepped_tag_room <= held_valid ? held_tag_room : block_tag_room;
    stepped_literal_room <= held_valid ? held_literal_room : block_literal_room;
    stepped_window_base <= held_valid ? held_window_base : block_window_base;
    stepped_stage_room <= held_valid ? held_stage_room : block_stage_room;
    step <= step_d;
  end

endmodule
