// ---------------------------------------------------------------------------
// reset_pipe.sv    Synchronous reset pipeline
// ---------------------------------------------------------------------------

module reset_pipe #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  // Reset enters at stage 0 and leaves after STAGES edges
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  assign reset_out_n = stage[STAGES-1];

endmodule
