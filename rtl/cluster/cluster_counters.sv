// ---------------------------------------------------------------------------
// cluster_counters.sv    Core-domain control copy, counters and status
// ---------------------------------------------------------------------------

module cluster_counters (
  input  logic        clk,
  input  logic        rst_n,

  // Control register, csr_clk flops
  input  logic        control_enable,
  input  logic        control_staging,
  input  logic [7:0]  control_engine_enable,
  input  logic [1:0]  error_clear,

  // Control in core_clk
  output logic        enable,
  output logic        staging,
  output logic [7:0]  engine_enable,

  // Events
  input  logic        accepted,
  input  logic [6:0]  accepted_count,
  input  logic        parse_error,
  input  logic        departed,
  input  logic [6:0]  departed_count,
  input  logic        departed_last,
  input  logic [2:0]  departed_status,
  input  logic [2:0]  departed_engine,
  input  logic [15:0] departed_sequence,
  input  logic [7:0]  engine_busy,
  input  logic        parser_busy,

  // Register values
  output logic [8:0]  status,
  output logic [1:0]  error,
  output logic [31:0] chunks,
  output logic [31:0] bytes_in,
  output logic [31:0] bytes_out,
  output logic [31:0] errors,
  output logic [19:0] engine_status [8]
);

  // ---------------------------------------------------------------------------
  // Control crossing
  // ---------------------------------------------------------------------------

  // The control flops are on csr_clk, whose edges are all core_clk edges, so
  // they are sampled here as a plain synchronous path. An error clear lasts
  // one csr_clk cycle and is cut to its first core_clk cycle.
  logic [1:0] error_clear_seen;
  logic [1:0] error_clear_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable           <= 1'b0;
      staging          <= 1'b0;
      engine_enable    <= '0;
      error_clear_seen <= '0;
    end else begin
      enable           <= control_enable;
      staging          <= control_staging;
      engine_enable    <= control_engine_enable & {8{control_enable}};
      error_clear_seen <= error_clear;
    end
  end

  assign error_clear_pulse = error_clear & ~error_clear_seen;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  logic chunk_error;

  assign chunk_error = departed && departed_last && (departed_status != '0);

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error[0] <= (error[0] && !error_clear_pulse[0]) || parse_error;
      error[1] <= (error[1] && !error_clear_pulse[1]) || chunk_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic       chunk_done;
  logic [6:0] accepted_step;
  logic [6:0] departed_step;
  logic [1:0] error_step;

  assign chunk_done    = departed && departed_last;
  assign accepted_step = accepted ? accepted_count : 7'd0;
  assign departed_step = departed ? departed_count : 7'd0;
  assign error_step    = {1'b0, parse_error} + {1'b0, chunk_error};

  event_counter #(
    .STEP_WIDTH (1)
  ) u_chunks (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (chunk_done),
    .value (chunks)
  );

  event_counter #(
    .STEP_WIDTH (7)
  ) u_bytes_in (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (accepted_step),
    .value (bytes_in)
  );

  event_counter #(
    .STEP_WIDTH (7)
  ) u_bytes_out (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (departed_step),
    .value (bytes_out)
  );

  event_counter #(
    .STEP_WIDTH (2)
  ) u_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (error_step),
    .value (errors)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {parser_busy, engine_busy};
    end
  end

  // Last chunk status and sequence per engine
  logic [18:0] engine_record [8];

  for (genvar e = 0; e < 8; e++) begin : g_engine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        engine_record[e] <= '0;
      end else if (departed && departed_last && (departed_engine == 3'(e))) begin
        engine_record[e] <= {departed_sequence, departed_status};
      end
    end
    assign engine_status[e] = {engine_record[e], status[e]};
  end

endmodule
