// ---------------------------------------------------------------------------
// event_counter.sv    Wrapping 32-bit event counter in byte segments
// ---------------------------------------------------------------------------

module event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           value
);

  // Each upper byte keeps a flag of being all ones, so the carry into a byte
  // is one gate after the low byte's sum instead of a 32-bit carry chain.
  logic [8:0]  low_sum;
  logic [2:1]  full;
  logic [3:1]  carry;
  logic [31:0] value_next;

  assign low_sum          = {1'b0, value[7:0]} + 9'(step);
  assign value_next[7:0]  = low_sum[7:0];
  assign carry[1]         = low_sum[8];
  assign carry[2]         = low_sum[8] && full[1];
  assign carry[3]         = low_sum[8] && full[1] && full[2];

  for (genvar k = 1; k < 4; k++) begin : g_byte
    assign value_next[8*k +: 8] = value[8*k +: 8] + 8'(carry[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
      full  <= '0;
    end else begin
      value   <= value_next;
      full[1] <= value_next[15:8] == 8'hFF;
      full[2] <= value_next[23:16] == 8'hFF;
    end
  end

endmodule
