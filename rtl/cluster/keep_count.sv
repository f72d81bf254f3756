// ---------------------------------------------------------------------------
// keep_count.sv    Byte count of a contiguous keep mask
// ---------------------------------------------------------------------------

module keep_count (
  input  logic [63:0] keep,
  output logic [6:0]  count
);

  // Bit k of the count is set where a run of 2^k bytes ends inside the mask
  always_comb begin
    count    = '0;
    count[6] = keep[63];
    for (int level = 0; level < 6; level++) begin
      for (int run = 0; run < (32 >> level); run++) begin
        count[level] = count[level] | (keep[((2 * run + 1) << level) - 1] & ~keep[((2 * run + 2) << level) - 1]);
      end
    end
  end

endmodule
