// ---------------------------------------------------------------------------
// parse_tag_step.sv    Next-tag offset inside the parse window
// ---------------------------------------------------------------------------

module parse_tag_step #(
  parameter  int PARSE_WIDTH = 16,
  parameter  int OFFSET      = 0,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic [15:0]          tag_bytes,
  input  logic [23:0]          length_high,
  output logic [LANE_BITS-1:0] step
);

  // A tag whose next tag lies past the window steps to itself. The test
  // uses only the low length byte and a zero test of the others, so that it
  // does not wait for the full-width sum.
  logic [7:0] tag;
  logic [7:0] byte1;
  logic [5:0] code;
  logic       short_literal;
  logic [2:0] length_bytes;
  logic       high_zero;
  logic [2:0] tag_length;
  logic [9:0] next_near;
  logic       in_window;

  assign tag = tag_bytes[7:0];
  assign byte1 = tag_bytes[15:8];
  assign code = tag[7:2];
  assign short_literal = code < 6'd60;
  assign length_bytes = ((tag[1:0] != 2'd0) || short_literal) ? 3'd0 : 3'(code - 6'd59);

  always_comb begin
    case (length_bytes)
      3'd2:    high_zero = length_high[7:0] == '0;
      3'd3:    high_zero = length_high[15:0] == '0;
      3'd4:    high_zero = length_high == '0;
      default: high_zero = 1'b1;
    endcase
  end

  always_comb begin
    case (tag[1:0])
      2'd0:    tag_length = 3'd1 + length_bytes;
      2'd1:    tag_length = 3'd2;
      2'd2:    tag_length = 3'd3;
      default: tag_length = 3'd5;
    endcase
  end

  always_comb begin
    if (tag[1:0] != 2'd0) begin
      next_near = 10'(OFFSET) + 10'(tag_length);
    end
    else if (short_literal) begin
      next_near = 10'(OFFSET) + 10'(code) + 10'd2;
    end
    else begin
      next_near = 10'(OFFSET) + 10'(tag_length) + 10'(byte1) + 10'd1;
    end
  end

  assign in_window = high_zero && (next_near < 10'(PARSE_WIDTH));
  assign step = in_window ? next_near[LANE_BITS-1:0] : LANE_BITS'(OFFSET);

endmodule
