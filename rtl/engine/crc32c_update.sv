// ---------------------------------------------------------------------------
// crc32c_update.sv    CRC-32C update over a variable byte count
// ---------------------------------------------------------------------------

module crc32c_update #(
  parameter int BYTES = 16
) (
  input  logic [31:0]         state,
  input  logic [8*BYTES-1:0]  data,
  input  logic [BYTES:0]      count_select,
  output logic [31:0]         next_state
);

  // Castagnoli polynomial, reflected
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Output bit of a zero-start CRC over BYTES bytes, as a mask of message bits
  function automatic logic [8*BYTES-1:0] output_mask(input int output_bit);
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int message_bit = 8*BYTES - 1; message_bit >= 0; message_bit--) begin
      output_mask[message_bit] = column[output_bit];
      column = column[0] ? ((column >> 1) ^ POLYNOMIAL) : (column >> 1);
    end
  endfunction

  logic [BYTES-1:0][7:0] injected;
  logic [8*BYTES-1:0]    folded;
  logic [31:0]           zero_start;
  logic [31:0]           carried;

  // The message occupies the top count bytes of data, zeros below, and
  // count_select is one-hot in the count. Leading zeros leave a zero-start
  // CRC unchanged, so the state is folded into the first four message bytes
  // and the whole vector goes through one matrix.
  always_comb begin
    for (int position = 0; position < BYTES; position++) begin
      injected[position] = 8'h00;
      for (int part = 0; part < 4; part++) begin
        if (BYTES - position + part <= BYTES) begin
          injected[position] = injected[position] | ({8{count_select[BYTES - position + part]}} & state[8*part +: 8]);
        end
      end
    end
  end

  assign folded = data ^ injected;

  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_matrix
    localparam logic [8*BYTES-1:0] MASK = output_mask(output_bit);
    assign zero_start[output_bit] = ^(folded & MASK);
  end

  // State bytes beyond a message shorter than four bytes shift through
  always_comb begin
    carried = 32'h0;
    for (int part = 0; part < 4; part++) begin
      carried = carried | ({32{count_select[part]}} & (state >> (8 * part)));
    end
  end

  assign next_state = zero_start ^ carried;

endmodule
