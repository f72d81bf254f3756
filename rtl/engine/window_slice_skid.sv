// ---------------------------------------------------------------------------
// window_slice_skid.sv    Slice input with registered ready
// ---------------------------------------------------------------------------

module window_slice_skid #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH),
  localparam int SLICE_BITS  = 16 + (LANE_BITS + 1) + 8*PARSE_WIDTH + 1 + LANE_BITS + 16 + 4 + 17 + 1 + 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sl_valid,
  output logic                   sl_ready,
  input  logic [SLICE_BITS-1:0]  sl_fields,

  output logic                   head_valid,
  output logic [SLICE_BITS-1:0]  head_fields,
  input  logic                   head_accept
);

  logic                   held_valid;
  logic [SLICE_BITS-1:0]  held_fields;

  // A slice offered while the window stalls is parked here, so that the
  // ready seen by the issue stage comes straight from a flop.
  assign head_valid = held_valid || (sl_valid && sl_ready);
  assign head_fields = held_valid ? held_fields : sl_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      sl_ready <= 1'b0;
    end
    else begin
      held_valid <= head_valid && !head_accept;
      sl_ready <= !(head_valid && !head_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_fields <= sl_fields;
    end
  end

endmodule
