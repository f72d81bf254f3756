// ---------------------------------------------------------------------------
// engine_output.sv    Engine output register and chunk completion
// ---------------------------------------------------------------------------

module engine_output (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          beat_load,
  input  logic [511:0]  beat_data,
  input  logic [63:0]   beat_keep,
  input  logic          beat_last,
  input  logic [18:0]   beat_user,
  output logic          out_free,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic [63:0]   out_keep,
  output logic          out_last,
  output logic [18:0]   out_user,
  output logic          chunk_done
);

  logic gated_clock;

  // out_ready reaches only this enable, the beat counter and the valid flop
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      chunk_done <= 1'b0;
    end
    else begin
      out_valid <= beat_load || !out_free;
      chunk_done <= out_valid && out_ready && out_last;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      out_keep <= '0;
      out_last <= 1'b0;
      out_user <= '0;
    end
    else begin
      out_keep <= beat_keep;
      out_last <= beat_last;
      out_user <= beat_user;
    end
  end

  always_ff @(posedge gated_clock) begin
    out_data <= beat_data;
  end

endmodule
