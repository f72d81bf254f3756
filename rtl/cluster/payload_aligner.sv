// ---------------------------------------------------------------------------
// payload_aligner.sv    Fine byte shift and bus beat register
// ---------------------------------------------------------------------------

module payload_aligner #(
  parameter int COPIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // From the parser
  input  logic         stage_valid,
  input  logic         stage_descriptor,
  input  logic         stage_abort,
  input  logic [2:0]   stage_engine,
  input  logic [3:0]   stage_shift [COPIES],
  input  logic [6:0]   stage_count,
  input  logic [631:0] stage_data,

  // Distribution bus, west end
  output logic         bus_valid,
  output logic         bus_descriptor,
  output logic         bus_abort,
  output logic [2:0]   bus_engine,
  output logic [511:0] bus_data
);

  logic [7:0]   shift_8 [71];
  logic [7:0]   shift_4 [67];
  logic [7:0]   shift_2 [65];
  logic [7:0]   shift_1 [64];
  logic [511:0] beat;

  // Shift by stage_shift, each copy selecting a slice of the bytes

  always_comb begin
    for (int i = 0; i < 71; i++) begin
      shift_8[i] = stage_shift[(i * COPIES) / 71][3] ? stage_data[8*(i+8) +: 8] : stage_data[8*i +: 8];
    end
    for (int i = 0; i < 67; i++) begin
      shift_4[i] = stage_shift[(i * COPIES) / 67][2] ? shift_8[i+4] : shift_8[i];
    end
    for (int i = 0; i < 65; i++) begin
      shift_2[i] = stage_shift[(i * COPIES) / 65][1] ? shift_4[i+2] : shift_4[i];
    end
    for (int i = 0; i < 64; i++) begin
      shift_1[i] = stage_shift[(i * COPIES) / 64][0] ? shift_2[i+1] : shift_2[i];
    end
  end

  // Bytes past the chunk end are cleared
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat[8*i +: 8] = (7'(i) < stage_count) ? shift_1[i] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      bus_descriptor <= stage_descriptor;
      bus_abort      <= stage_abort;
      bus_engine     <= stage_engine;
      bus_data       <= beat;
    end
  end

endmodule
