// ---------------------------------------------------------------------------
// tail_buffer.sv    Chunk tail and input ring, 1 KiB of flops
// ---------------------------------------------------------------------------

module tail_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beat write
  input  logic [3:0]   write_group,
  input  logic [3:0]   write_lines,
  input  logic [511:0] write_data,
  input  logic         write_final,
  input  logic [1:0]   final_select,

  // line read
  input  logic [5:0]   read_slot,
  output logic [127:0] read_data,
  output logic [127:0] final_data
);

  // -------------------------------------------------------------------------
  // Line array, one clock gate per line
  // -------------------------------------------------------------------------

  logic [63:0][127:0] line_all;

  for (genvar slot = 0; slot < 64; slot++) begin : g_line
    logic         line_enable;
    logic         line_clock;
    logic [127:0] line_q;

    assign line_enable = (write_lines[slot % 4] && (write_group == 4'(slot / 4))) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      line_q <= write_data[(slot % 4)*128 +: 128];
    end

    assign line_all[slot] = line_q;
  end

  assign read_data = line_all[read_slot];

  // -------------------------------------------------------------------------
  // Final line
  // -------------------------------------------------------------------------

  logic final_enable;
  logic final_clock;

  assign final_enable = write_final || !rst_n;

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_enable),
    .test_enable (scan_en),
    .gated_clk   (final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_data <= write_data[final_select*128 +: 128];
  end

endmodule
