// ---------------------------------------------------------------------------
// cluster_xcheck_tb.sv    Known cluster control outputs after reset, and
//                         scan outputs low in the RTL
// ---------------------------------------------------------------------------

module cluster_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcmp_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 7;

  real period_ns = 0.9375;

  logic core_clk = 1'b0;
  logic csr_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic csr_rst_n = 1'b0;

  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [2:0]   m_axis_tid;
  logic [18:0]  m_axis_tuser;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [67:0]  scan_in = '0;
  logic [67:0]  scan_out;

  dcmp_cluster dut (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tid     (m_axis_tid),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint cycle = 0;
  bit     checking = 1'b0;
  longint last_beats = 0;
  bit     read_done = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("[%0d] %s", cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  // The RTL drives every scan_out bit low, the top's 4 and each engine's 8
  // (Cluster Interface Specification, section 2; Cluster Integration Notes,
  // section 8): checked in every cycle from the first, in reset too, so
  // that an undriven bit fails as Z
  always @(negedge core_clk) begin
    if (scan_out !== '0) fail($sformatf("scan_out not low in the RTL: %b", scan_out));
  end

  // Control outputs known in every cycle once both reset pins have risen
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail($sformatf("unknown control output: tready %b tvalid %b tlast %b awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                       s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast) last_beats++;
      if (s_axil_rvalid) read_done = 1'b1;
    end
  end

  initial begin
    framing_packet packet;
    snappy_chunk chunk;
    ingress_beat_t beats[$];
    int reset_cycles;

    // Both resets at their minimum length; +reset_cycles=0 shows that the
    // check fails without a core reset
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = CORE_RESET_CYCLES;
    core_rst_n = (reset_cycles == 0);
    @(negedge core_clk);
    while (csr_clk !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    csr_rst_n = 1'b1;
    repeat (reset_cycles - 2) @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    repeat (40) @(negedge core_clk);

    // One register read and one packet through the cluster
    while (csr_clk !== 1'b1) @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    while (csr_clk !== 1'b1) @(negedge core_clk);
    s_axil_arvalid = 1'b0;

    packet = new();
    packet.identifier();
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(100);
    chunk.copy(7, 40, 2);
    chunk.copy(90, 64, 2);
    chunk.staging = 1'b1;
    chunk.finish();
    packet.data_chunk(chunk);
    packet.beats(beats);
    foreach (beats[index]) begin
      @(negedge core_clk);
      {s_axis_tlast, s_axis_tkeep, s_axis_tdata} = beats[index];
      s_axis_tvalid = 1'b1;
      while (s_axis_tready !== 1'b1) @(negedge core_clk);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    while (last_beats == 0 || !read_done) begin
      @(negedge core_clk);
      if (cycle > 3000) fail("packet or register read did not complete");
    end
    repeat (50) @(negedge core_clk);
    $display("cluster_xcheck: control outputs known for %0d cycles after reset, scan_out low for %0d cycles", cycle - reset_cycles, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
