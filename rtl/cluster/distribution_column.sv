// ---------------------------------------------------------------------------
// distribution_column.sv    Column register of the distribution bus
// ---------------------------------------------------------------------------

module distribution_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Engine reset, one flop per column
  input  logic         west_reset_n,
  output logic         east_reset_n,

  // Bus from the west
  input  logic         west_valid,
  input  logic         west_descriptor,
  input  logic         west_abort,
  input  logic [2:0]   west_engine,
  input  logic [511:0] west_data,

  // Bus to the east
  output logic         east_valid,
  output logic         east_descriptor,
  output logic         east_abort,
  output logic [2:0]   east_engine,
  output logic [511:0] east_data,

  // Returned pulses, indexed by engine
  input  logic [7:0]   east_credit,
  input  logic [7:0]   east_free,
  output logic [7:0]   west_credit,
  output logic [7:0]   west_free,

  // Engines COLUMN and COLUMN + 4
  output logic [1:0]   engine_in_valid,
  output logic         engine_in_descriptor,
  output logic         engine_in_abort,
  output logic [511:0] engine_in_data,
  input  logic [1:0]   engine_in_credit,
  input  logic [1:0]   engine_in_free
);

  // The engine reset travels with the bus, so it needs no long net
  always_ff @(posedge clk) begin
    east_reset_n <= west_reset_n;
  end

  // Bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_descriptor <= west_descriptor;
    east_abort      <= west_abort;
    east_engine     <= west_engine;
    east_data       <= west_data;
  end

  // Engine select
  assign engine_in_valid[0]   = east_valid && (east_engine == 3'(COLUMN));
  assign engine_in_valid[1]   = east_valid && (east_engine == 3'(COLUMN + 4));
  assign engine_in_descriptor = east_descriptor;
  assign engine_in_abort      = east_abort;
  assign engine_in_data       = east_data;

  // Return register: one flop for each engine in this column or further east
  for (genvar e = 0; e < 8; e++) begin : g_return
    if ((e % 4) == COLUMN) begin : g_own
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          west_credit[e] <= 1'b0;
          west_free[e]   <= 1'b0;
        end else begin
          west_credit[e] <= engine_in_credit[e / 4];
          west_free[e]   <= engine_in_free[e / 4];
        end
      end
    end else if ((e % 4) > COLUMN) begin : g_passed
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          west_credit[e] <= 1'b0;
          west_free[e]   <= 1'b0;
        end else begin
          west_credit[e] <= east_credit[e];
          west_free[e]   <= east_free[e];
        end
      end
    end else begin : g_absent
      assign west_credit[e] = 1'b0;
      assign west_free[e]   = 1'b0;
    end
  end

endmodule
