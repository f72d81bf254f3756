// ---------------------------------------------------------------------------
// credit_tracker.sv    Engine free flags, credits and selection
// ---------------------------------------------------------------------------

module credit_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] engine_enable,

  // Returned pulses
  input  logic [7:0] credit_pulse,
  input  logic [7:0] free_pulse,

  // Parser events
  input  logic       descriptor_sent,
  input  logic       beat_sent,
  input  logic [2:0] current_engine,

  // Selection
  output logic       engine_found,
  output logic [2:0] engine_choice,
  output logic [7:0] credit_ready
);

  // Staged chunks reserve up to 1,024 window beats and 16 tail beats
  localparam int CREDIT_WIDTH = 11;

  logic [7:0]              free;
  logic [7:0]              candidate;
  logic [CREDIT_WIDTH-1:0] credit [8];

  // Lowest free and enabled engine
  assign candidate    = free & engine_enable;
  assign engine_found = candidate != '0;

  always_comb begin
    engine_choice = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (candidate[e]) begin
        engine_choice = 3'(e);
      end
    end
  end

  // Per-engine counters
  for (genvar e = 0; e < 8; e++) begin : g_engine

    logic                    chosen;
    logic                    spent;
    logic [CREDIT_WIDTH-1:0] credit_kept;
    logic [CREDIT_WIDTH-1:0] credit_spent;

    assign chosen       = descriptor_sent && (engine_choice == 3'(e));
    assign spent        = beat_sent && (current_engine == 3'(e));
    assign credit_kept  = credit[e] + CREDIT_WIDTH'(credit_pulse[e]);
    assign credit_spent = credit_kept - CREDIT_WIDTH'(1);

    // A pulse in the descriptor cycle still belongs to the previous chunk
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[e]         <= 1'b0;
        credit[e]       <= '0;
        credit_ready[e] <= 1'b0;
      end else begin
        free[e] <= (free[e] && !chosen) || free_pulse[e];
        if (chosen) begin
          credit[e]       <= '0;
          credit_ready[e] <= 1'b0;
        end else if (spent) begin
          credit[e]       <= credit_spent;
          credit_ready[e] <= credit_spent != '0;
        end else begin
          credit[e]       <= credit_kept;
          credit_ready[e] <= credit_kept != '0;
        end
      end
    end

  end

endmodule
