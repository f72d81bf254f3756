// ---------------------------------------------------------------------------
// window_overlay_index.sv    Source bytes held by an in-flight slice
// ---------------------------------------------------------------------------

module window_overlay_index #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic [15:0]                 source_base,
  input  logic                        slice_valid,
  input  logic [15:0]                 slice_dst,
  input  logic [LANE_BITS:0]          slice_count,
  output logic [15:0]                 overlay,
  output logic [15:0][LANE_BITS-1:0]  position
);

  logic [16:0] distance;
  logic        near;

  // Source byte j is at address source_base + j. The slice holds addresses
  // slice_dst and up, right-aligned in its merged vector.
  assign distance = {1'b0, source_base} - {1'b0, slice_dst};
  assign near = (distance[16:5] == '0) || (distance[16:5] == '1);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic signed [7:0] offset;
      offset = 8'(signed'(distance[5:0])) + 8'(lane);
      overlay[lane] = slice_valid && near && (offset >= 0) && (offset < 8'(slice_count));
      position[lane] = LANE_BITS'(offset + 8'(PARSE_WIDTH) - 8'(slice_count));
    end
  end

endmodule
