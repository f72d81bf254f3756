// ---------------------------------------------------------------------------
// tag_decoder.sv    Speculative element decode at one byte offset
// ---------------------------------------------------------------------------

module tag_decoder #(
  parameter  int PARSE_WIDTH = 16,
  parameter  int OFFSET      = 0,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic [39:0]          tag_bytes,
  output logic [1:0]           kind,
  output logic [LANE_BITS+1:0] data_start,
  output logic [17:0]          next_tag,
  output logic [16:0]          value,
  output logic [6:0]           copy_length
);

  // Element kinds: 0 literal, 1 copy with 1-byte offset, 2 with 2-byte,
  // 3 with 4-byte offset.
  logic [7:0] tag;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;
  logic [7:0] byte4;
  logic [5:0] code;

  assign tag = tag_bytes[7:0];
  assign byte1 = tag_bytes[15:8];
  assign byte2 = tag_bytes[23:16];
  assign byte3 = tag_bytes[31:24];
  assign byte4 = tag_bytes[39:32];
  assign kind = tag[1:0];
  assign code = tag[7:2];

  // -------------------------------------------------------------------------
  // Literal length
  // -------------------------------------------------------------------------

  // Codes 60 to 63 give 1 to 4 length bytes, chosen by the two low code bits.
  logic        short_literal;
  logic [31:0] stored_length;
  logic        stored_large;
  logic        stored_top;

  assign short_literal = code[5:2] != 4'b1111;

  always_comb begin
    if (short_literal) begin
      stored_length = {26'd0, code};
    end
    else begin
      case (code[1:0])
        2'd0:    stored_length = {24'd0, byte1};
        2'd1:    stored_length = {16'd0, byte2, byte1};
        2'd2:    stored_length = {8'd0, byte3, byte2, byte1};
        default: stored_length = {byte4, byte3, byte2, byte1};
      endcase
    end
  end

  // Lengths and offsets saturate at 2^17 - 1 and next tags at 2^18 - 1.
  // Any element that reaches these values fails at issue.
  assign stored_large = stored_length[31:17] != '0;
  assign stored_top = stored_length[16:0] == 17'h1FFFF;

  // -------------------------------------------------------------------------
  // Tag length and copy fields
  // -------------------------------------------------------------------------

  logic [2:0]  tag_length;
  logic [16:0] copy_offset;
  logic        offset_large;

  always_comb begin
    case (kind)
      2'd0:    tag_length = short_literal ? 3'd1 : 3'(code[1:0]) + 3'd2;
      2'd1:    tag_length = 3'd2;
      2'd2:    tag_length = 3'd3;
      default: tag_length = 3'd5;
    endcase
  end

  always_comb begin
    case (kind)
      2'd1:    copy_offset = {6'd0, tag[7:5], byte1};
      2'd2:    copy_offset = {1'b0, byte2, byte1};
      default: copy_offset = {byte3[0], byte2, byte1};
    endcase
  end

  assign offset_large = (kind == 2'd3) && ((byte4 != '0) || (byte3[7:1] != '0));
  assign copy_length = (kind == 2'd1) ? 7'(tag[4:2]) + 7'd4 : 7'(code) + 7'd1;
  assign data_start = (LANE_BITS+2)'(OFFSET) + (LANE_BITS+2)'(tag_length);

  always_comb begin
    if (kind == 2'd0) begin
      value = (stored_large || stored_top) ? 17'h1FFFF : stored_length[16:0] + 17'd1;
    end
    else begin
      value = offset_large ? 17'h1FFFF : copy_offset;
    end
  end

  // -------------------------------------------------------------------------
  // Next tag
  // -------------------------------------------------------------------------

  logic [18:0] literal_end;

  assign literal_end = 19'(stored_length[17:0]) + 19'(OFFSET + 1) + 19'(tag_length);
  assign next_tag = (kind != 2'd0) ? 18'(data_start) : ((stored_length[31:18] != '0) || literal_end[18]) ? 18'h3FFFF : literal_end[17:0];

endmodule
