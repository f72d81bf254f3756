// ---------------------------------------------------------------------------
// line_assembly.sv    Output line assembly and line slots
// ---------------------------------------------------------------------------

module line_assembly #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      chunk_start,

  input  logic                      merged_valid,
  input  logic [8*PARSE_WIDTH-1:0]  merged_data,
  input  logic [15:0]               merged_dst,
  input  logic [LANE_BITS:0]        merged_count,

  output logic [15:0]               slot_load,
  output logic [7:0]                load_tag,
  output logic [127:0]              completed_line,
  output logic [15:0][127:0]        slot_data,
  output logic [127:0]              open_data,
  output logic [127:0]              open_next,
  output logic [16:0]               landed_end
);

  localparam int W = PARSE_WIDTH;

  logic [3:0]         line_offset;
  logic [4:0]         line_end;
  logic               completes;
  logic [5:0]         placement;
  logic [255:0]       spread;
  logic [31:0][7:0]   frame;
  logic [15:0][7:0]   open_bytes;
  logic [15:0][7:0]   finished;
  logic [15:0][7:0]   extended;

  assign line_offset = merged_dst[3:0];
  assign line_end = {1'b0, line_offset} + 5'(merged_count);
  assign completes = merged_valid && line_end[4];

  // Write placement: the right-aligned slice ends at byte line_end of the
  // line pair
  assign spread = {merged_data, {(256 - 8*W){1'b0}}};
  assign placement = 6'd32 - {1'b0, line_end};
  assign frame = spread >> (8 * placement);

  assign open_bytes = open_data;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      finished[index] = (4'(index) >= line_offset) ? frame[index] : open_bytes[index];
      extended[index] = ((4'(index) >= line_offset) && (5'(index) < line_end)) ? frame[index] : open_bytes[index];
    end
  end

  assign completed_line = finished;
  assign open_next = completes ? frame[31:16] : extended;

  // ---------------------------------------------------------------------------
  // Open line
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (merged_valid) begin
      open_data <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      landed_end <= '0;
    end
    else if (merged_valid) begin
      landed_end <= {1'b0, merged_dst} + 17'(merged_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Line slots
  // ---------------------------------------------------------------------------
  // A completed line waits in slot (line mod 16) for its window write and its
  // beat, and serves copies until the slot is reused.
  assign load_tag = merged_dst[15:8];

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic         gated_clock;
    logic [127:0] line_data;

    assign slot_load[slot] = completes && (merged_dst[7:4] == 4'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      line_data <= completed_line;
    end

    assign slot_data[slot] = line_data;
  end

endmodule
