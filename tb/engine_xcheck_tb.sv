// ---------------------------------------------------------------------------
// engine_xcheck_tb.sv    Known engine control outputs after reset, and
//                        scan outputs low in the RTL
// ---------------------------------------------------------------------------

module engine_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcmp_tb_pkg::*;

  localparam int RESET_CYCLES = 7;

  real period_ns = 0.9375;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_desc = 1'b0;
  logic         in_abort = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         cfg_enable = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         in_credit;
  logic         in_free;
  logic         out_valid;
  logic [511:0] out_data;
  logic [63:0]  out_keep;
  logic         out_last;
  logic [18:0]  out_user;
  logic         sts_busy;
  logic [7:0]   scan_out;

  dcmp_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_abort   (in_abort),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .in_free    (in_free),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_user   (out_user),
    .cfg_enable (cfg_enable),
    .sts_busy   (sts_busy),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  longint cycle = 0;
  bit     checking = 1'b0;
  int     credits = 0;
  bit     free_seen = 1'b0;
  longint last_beats = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("[%0d] %s", cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  // The RTL drives every scan_out bit low (Cluster Interface Specification,
  // section 7.1): checked in every cycle from the first, in reset too, so
  // that an undriven bit fails as Z
  always @(negedge core_clk) begin
    if (scan_out !== '0) fail($sformatf("scan_out not low in the RTL: %b", scan_out));
  end

  // Control outputs known in every cycle once the reset pin has risen
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({in_credit, in_free, out_valid, out_last, sts_busy})) begin
        fail($sformatf("unknown control output: in_credit %b in_free %b out_valid %b out_last %b sts_busy %b",
                       in_credit, in_free, out_valid, out_last, sts_busy));
      end
      if (in_credit) credits++;
      if (in_free) free_seen = 1'b1;
      if (out_valid && out_ready && out_last) last_beats++;
    end
  end

  initial begin
    snappy_chunk chunk;
    engine_beat_t beats[$];
    int reset_cycles;

    // +reset_cycles=0 shows that the check fails without a reset
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = RESET_CYCLES;
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;

    // Idle, then one small chunk through the whole pipeline
    while (!free_seen) begin
      @(negedge core_clk);
      if (cycle > 200) fail("no in_free after reset");
    end
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(100);
    chunk.copy(7, 40, 2);
    chunk.copy(90, 64, 2);
    chunk.finish();
    chunk.engine_beats(beats);
    foreach (beats[index]) begin
      @(negedge core_clk);
      while (index > 0 && credits == 0) begin
        in_valid = 1'b0;
        @(negedge core_clk);
      end
      if (index > 0) credits--;
      in_valid = 1'b1;
      in_desc = beats[index][512];
      in_abort = beats[index][513];
      in_data = beats[index][511:0];
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_desc = 1'b0;
    while (last_beats == 0) begin
      @(negedge core_clk);
      if (cycle > 2000) fail("chunk did not complete");
    end
    repeat (50) @(negedge core_clk);
    $display("engine_xcheck: control outputs known for %0d cycles after reset, scan_out low for %0d cycles", cycle - reset_cycles, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
