// ---------------------------------------------------------------------------
// cluster_tb.sv    Self-checking testbench of dcmp_cluster
// ---------------------------------------------------------------------------

module cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcmp_tb_pkg::*;

  // Minimum reset lengths, in edges of each reset's own clock
  localparam int CORE_RESET_CYCLES = 7;
  localparam int CSR_RESET_CYCLES  = 1;

  // Response and visibility windows of the register slave
  localparam int RESPONSE_LIMIT   = 4;
  localparam int COUNT_LAG        = 4;
  localparam int CTRL_LAG         = 8;
  localparam int PARSE_ERROR_LAG  = 64;
  localparam int HANDSHAKE_LIMIT  = 64;

  localparam int CASE_LINES   = 65536;
  localparam int HISTORY      = 256;

  localparam logic [7:0] CTRL_ADDRESS          = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS        = 8'h04;
  localparam logic [7:0] ERROR_ADDRESS         = 8'h08;
  localparam logic [7:0] CHUNKS_ADDRESS        = 8'h0C;
  localparam logic [7:0] BYTES_IN_ADDRESS      = 8'h10;
  localparam logic [7:0] BYTES_OUT_ADDRESS     = 8'h14;
  localparam logic [7:0] ERRORS_ADDRESS        = 8'h18;
  localparam logic [7:0] ENGINE_STATUS_ADDRESS = 8'h20;

  localparam logic [31:0] CTRL_RESET = 32'h0000FF03;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;

  // ------------------------------------------------------------------------
  // Clocks and ports
  // ------------------------------------------------------------------------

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
  logic         m_axis_tready = 1'b0;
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
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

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

  // Both rising edges come from one process, so csr_clk rises exactly with
  // every other core_clk edge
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

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  string         test_name = "";
  bit            trace = 1'b0;
  longint        cycle = 0;
  longint        watchdog_cycles = 400000;
  egress_checker egress = new();

  // Core reset at the pins and in the top logic
  // Start and end stay at -1 until the first reset, before which no
  // output is judged
  bit            core_reset_pin = 1'b1;
  longint        core_reset_start = -1;
  longint        core_reset_end = -1;
  bit            csr_reset_pin = 1'b1;
  longint        csr_reset_start = -1;
  longint        csr_reset_end = -1;
  bit            egress_ignore = 1'b1;

  // Ingress
  ingress_beat_t ingress_queue[$];
  bit            ingress_presenting = 1'b0;
  int            ingress_gap_percent = 0;
  bit            ingress_paused = 1'b0;
  longint        ingress_hold_until = 0;

  // Ingress gaps: blocks of random gaps alternate with blocks of swept ones
  localparam int GAP_BLOCK_BEATS = 48;
  localparam int SWEEP_PERIOD    = 8;
  localparam int SWEEP_LENGTHS   = 3;
  bit            ingress_gaps = 1'b0;
  bit            gap_planned = 1'b0;
  int            gap_left = 0;
  bit            gap_sweep = 1'b0;
  int            gap_block_left = GAP_BLOCK_BEATS;
  int            sweep_phase = 0;
  int            sweep_gaps = 0;
  int            packet_beat = 0;
  longint        gap_cycles = 0;
  longint        gap_count = 0;
  bit            sweep_phase_seen [SWEEP_PERIOD];
  longint        ingress_first_cycle = -1;
  longint        ingress_last_cycle = -1;
  longint        ingress_beats = 0;

  // Egress
  int            ready_mode = 0;
  int            ready_percent = 100;
  int            ready_stretch = 0;
  int            ready_pattern = 0;
  longint        ready_release_cycle = -1;
  localparam int READY_SPACING = 6;
  bit            egress_recording = 1'b0;
  int            egress_record_tid[$];
  bit            egress_record_last[$];
  longint        egress_first_cycle = -1;
  longint        egress_last_cycle = -1;
  longint        egress_last_progress = 0;
  logic          stalled = 1'b0;
  logic [511:0]  stalled_data = '0;
  logic [63:0]   stalled_keep = '0;
  logic          stalled_last = 1'b0;
  logic [2:0]    stalled_id = '0;
  logic [18:0]   stalled_user = '0;
  int            engine_last_sequence [8];
  longint        engine_beats [8] = '{default: 0};

  // Counters the registers must agree with, and their recent history
  longint        bytes_in_total = 0;
  longint        bytes_out_total = 0;
  longint        chunks_total = 0;
  longint        errors_total = 0;
  longint        parse_errors_total = 0;
  longint        bytes_in_history [HISTORY];
  longint        bytes_out_history [HISTORY];
  longint        chunks_history [HISTORY];
  longint        chunks_peak = 0;
  longint        errors_history [HISTORY];
  bit            chunk_error_seen = 1'b0;
  bit            parse_error_seen = 1'b0;

  // Packets fed with their parse errors, counted once their last beat is in
  int            packet_errors[$];
  logic [15:0]   next_sequence = 16'h0;
  logic [7:0]    engine_mask = 8'hFF;

  // ------------------------------------------------------------------------
  // Failure and watchdog
  // ------------------------------------------------------------------------

  task automatic fail(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles, %0d chunks outstanding, first %s, %0d ingress beats queued",
                       cycle, egress.outstanding(), egress.first_pending(), ingress_queue.size()));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ingress driver
  // ------------------------------------------------------------------------

  // Cycles in which the top core logic holds its reset values
  function automatic bit core_reset_window();
    if (core_reset_start < 0) return 1'b0;
    return cycle >= core_reset_start + 3 && (core_reset_pin || cycle <= core_reset_end + 2);
  endfunction

  // Random gaps are mostly short, and some long enough to let the engines'
  // input run dry. Swept gaps fall before beat i of a packet when i modulo
  // SWEEP_PERIOD equals the phase, which moves on after every second gap
  // and at every packet end, and the lengths run 1 to SWEEP_LENGTHS, so
  // each beat phase meets a gap of each length.
  function automatic int plan_gap();
    int length;
    length = 0;
    if (!ingress_gaps) return 0;
    if (gap_block_left == 0) begin
      gap_sweep = !gap_sweep;
      gap_block_left = GAP_BLOCK_BEATS;
    end
    gap_block_left--;
    if (gap_sweep) begin
      if (packet_beat % SWEEP_PERIOD == sweep_phase) begin
        length = 1 + sweep_gaps % SWEEP_LENGTHS;
        sweep_phase_seen[sweep_phase] = 1'b1;
        sweep_gaps++;
        if (sweep_gaps % 2 == 0) sweep_phase = (sweep_phase + 1) % SWEEP_PERIOD;
      end
    end
    else if ($urandom_range(99, 0) < 25) begin
      length = ($urandom_range(7, 0) == 0) ? $urandom_range(48, 5) : $urandom_range(4, 1);
    end
    if (length > 0) gap_count++;
    return length;
  endfunction

  // Bytes outside tkeep carry no data, so they are driven at random
  function automatic logic [511:0] fill_null_lanes(logic [511:0] data, logic [63:0] keep);
    logic [511:0] result;
    result = data;
    for (int lane = 0; lane < 64; lane++) begin
      if (!keep[lane]) result[8*lane +: 8] = 8'($urandom());
    end
    return result;
  endfunction

  task automatic report_gaps(string what);
    int phases;
    phases = 0;
    foreach (sweep_phase_seen[phase]) phases += sweep_phase_seen[phase];
    $display("%s: %0d ingress gaps, %0d idle cycles, %0d of %0d sweep phases", what, gap_count, gap_cycles, phases, SWEEP_PERIOD);
    if (ingress_gaps && (gap_count == 0 || phases != SWEEP_PERIOD)) fail($sformatf("%s: ingress gaps missing", what));
  endtask

  always @(negedge core_clk) begin
    if (core_reset_window() && s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready %b while the core is in reset", s_axis_tready));
    end
    if (core_reset_end >= 0 && !core_reset_pin && !core_reset_window() && $isunknown(s_axis_tready)) begin
      fail("s_axis_tready unknown");
    end

    if (core_reset_pin) begin
    end
    else if (!ingress_presenting) begin
      if (ingress_queue.size() > 0 && !ingress_paused && !gap_planned) begin
        gap_left = plan_gap();
        gap_planned = 1'b1;
      end
      if (ingress_queue.size() > 0 && !ingress_paused && cycle >= ingress_hold_until && gap_left == 0 &&
          $urandom_range(99, 0) >= ingress_gap_percent) begin
        {s_axis_tlast, s_axis_tkeep, s_axis_tdata} = ingress_queue[0];
        s_axis_tdata = fill_null_lanes(s_axis_tdata, s_axis_tkeep);
        s_axis_tvalid = 1'b1;
        ingress_presenting = 1'b1;
        gap_planned = 1'b0;
      end
      else begin
        if (gap_left > 0) begin
          gap_left--;
          gap_cycles++;
        end
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {16{$urandom()}};
        s_axis_tkeep = {2{$urandom()}};
        s_axis_tlast = $urandom_range(1, 0);
      end
    end

    // Taken at the coming edge
    if (!core_reset_pin && ingress_presenting && s_axis_tready === 1'b1) begin
      void'(ingress_queue.pop_front());
      ingress_presenting = 1'b0;
      bytes_in_total += $countones(s_axis_tkeep);
      ingress_beats++;
      if (ingress_first_cycle < 0) ingress_first_cycle = cycle;
      ingress_last_cycle = cycle;
      packet_beat++;
      if (s_axis_tlast) begin
        packet_beat = 0;
        sweep_phase = (sweep_phase + 1) % SWEEP_PERIOD;
        if (packet_errors.size() > 0) begin
          int errors;
          errors = packet_errors.pop_front();
          parse_errors_total += errors;
          errors_total += errors;
          if (errors > 0) parse_error_seen = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Egress monitor
  // ------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (core_reset_window() && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid %b while the core is in reset", m_axis_tvalid));
    end

    if (!egress_ignore) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
      end

      if (stalled) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid dropped while m_axis_tready was low");
        end
        if (m_axis_tdata !== stalled_data || m_axis_tkeep !== stalled_keep || m_axis_tlast !== stalled_last ||
            m_axis_tid !== stalled_id || m_axis_tuser !== stalled_user) begin
          fail($sformatf("egress beat changed while m_axis_tready was low: tid %0d keep %016h last %0b user %05h, was %0d %016h %0b %05h",
                         m_axis_tid, m_axis_tkeep, m_axis_tlast, m_axis_tuser, stalled_id, stalled_keep, stalled_last, stalled_user));
        end
      end

      if (m_axis_tvalid) begin
        if ($isunknown({m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser})) begin
          fail($sformatf("egress control unknown: tid %b keep %h last %b user %h", m_axis_tid, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
        end
        if ((m_axis_tkeep & (m_axis_tkeep + 64'd1)) != 64'd0) begin
          fail($sformatf("m_axis_tkeep %016h is not contiguous from bit 0", m_axis_tkeep));
        end
        if (!m_axis_tlast && m_axis_tuser[18:16] != 3'b000) begin
          fail($sformatf("status bits %03b on a beat without tlast", m_axis_tuser[18:16]));
        end
      end

      // Ready for the coming edge
      case (ready_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = ($urandom_range(99, 0) < ready_percent);
        2: begin

          // Stretches held low, held high, or toggling at random
          if (ready_stretch == 0) begin
            ready_pattern = $urandom_range(2, 0);
            ready_stretch = (ready_pattern == 0) ? $urandom_range(400, 1) : $urandom_range(80, 1);
          end
          ready_stretch--;
          case (ready_pattern)
            0: m_axis_tready = 1'b0;
            1: m_axis_tready = 1'b1;
            default: m_axis_tready = $urandom_range(1, 0);
          endcase
        end
        4: m_axis_tready = (cycle == ready_release_cycle);
        5: m_axis_tready = (cycle % READY_SPACING == 0);
        default: m_axis_tready = 1'b0;
      endcase

      if (m_axis_tvalid && m_axis_tready) begin
        string message;
        int engine;
        engine = m_axis_tid;
        if (egress_recording) begin
          egress_record_tid.push_back(engine);
          egress_record_last.push_back(m_axis_tlast);
        end
        if (trace) begin
          $display("[%0d] egress beat: tid %0d, %0d bytes, last %0b, user %05h", cycle, engine, $countones(m_axis_tkeep), m_axis_tlast, m_axis_tuser);
        end
        if (!egress.in_progress(engine)) begin
          if (engine_last_sequence[engine] >= 0 && m_axis_tuser[15:0] <= engine_last_sequence[engine]) begin
            fail($sformatf("tid %0d: sequence %0d after sequence %0d", engine, m_axis_tuser[15:0], engine_last_sequence[engine]));
          end
        end
        message = egress.check(engine, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser);
        if (message != "") fail(message);
        bytes_out_total += $countones(m_axis_tkeep);
        engine_beats[engine]++;
        if (egress_first_cycle < 0) egress_first_cycle = cycle;
        egress_last_cycle = cycle;
        egress_last_progress = cycle;
        if (m_axis_tlast) begin
          chunks_total++;
          engine_last_sequence[engine] = m_axis_tuser[15:0];
          if (m_axis_tuser[18:16] != 3'b000) begin
            errors_total++;
            chunk_error_seen = 1'b1;
          end
        end
      end

      stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_keep = m_axis_tkeep;
      stalled_last = m_axis_tlast;
      stalled_id = m_axis_tid;
      stalled_user = m_axis_tuser;
    end
    else begin
      stalled = 1'b0;
      if (core_reset_pin && ready_mode == 4) m_axis_tready = (cycle == ready_release_cycle);
      else m_axis_tready = core_reset_pin ? $urandom_range(1, 0) : 1'b1;
    end

    bytes_in_history[cycle % HISTORY] = bytes_in_total;
    bytes_out_history[cycle % HISTORY] = bytes_out_total;
    chunks_history[cycle % HISTORY] = chunks_total;
    if (chunks_total > chunks_peak) chunks_peak = chunks_total;
    errors_history[cycle % HISTORY] = errors_total;
  end

  // ------------------------------------------------------------------------
  // Protocol assertions
  // ------------------------------------------------------------------------

  // Set from a reset pin's fall until its effect has passed, when a held
  // beat or response may drop
  bit core_reset_near = 1'b1;
  bit csr_reset_near = 1'b1;

  always @(negedge core_clk) begin
    core_reset_near = core_reset_pin || core_reset_end < 0 || cycle <= core_reset_end + 3;
    csr_reset_near = csr_reset_pin || csr_reset_end < 0 || csr_cycle <= csr_reset_end + 3;
  end

  // An egress beat is held, unchanged, until it is taken
  egress_held: assert property (@(posedge core_clk) disable iff (core_reset_near || egress_ignore)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tkeep) &&
                                        $stable(m_axis_tlast) && $stable(m_axis_tid) && $stable(m_axis_tuser))
    else fail("egress beat not held while m_axis_tready was low");

  // The bench's own ingress keeps the stream rules: a beat, once presented,
  // is held unchanged until it is taken
  ingress_held: assert property (@(posedge core_clk) disable iff (core_reset_near)
    s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tkeep) && $stable(s_axis_tlast))
    else fail("ingress beat not held while s_axis_tready was low");

  // Responses held until taken, and no request taken while one is open
  write_response_held: assert property (@(posedge csr_clk) disable iff (csr_reset_near)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("bvalid or bresp changed before bready");

  read_response_held: assert property (@(posedge csr_clk) disable iff (csr_reset_near)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("rvalid, rdata or rresp changed before rready");

  one_transaction: assert property (@(posedge csr_clk) disable iff (csr_reset_near)
    (s_axil_bvalid || s_axil_rvalid) |-> !s_axil_awready && !s_axil_wready && !s_axil_arready)
    else fail("address taken while a response is open");

  // ------------------------------------------------------------------------
  // Register slave checks
  // ------------------------------------------------------------------------

  longint csr_cycle = 0;

  always @(posedge csr_clk) begin
    csr_cycle <= csr_cycle + 1;
  end

  // Drive and sample point once a csr_clk cycle, in its first core cycle
  task automatic csr_point();
    @(negedge core_clk);
    while (csr_clk !== 1'b1) @(negedge core_clk);
  endtask

  function automatic bit csr_reset_window();
    if (csr_reset_start < 0) return 1'b0;
    return csr_cycle >= csr_reset_start + 3 && (csr_reset_pin || csr_cycle <= csr_reset_end + 2);
  endfunction

  always @(negedge core_clk) begin
    if (trace && csr_clk === 1'b1 && (csr_reset_pin || csr_cycle <= csr_reset_end + 4)) begin
      $display("[%0d] csr cycle %0d: csr_rst_n %b, awready %b wready %b bvalid %b arready %b rvalid %b, arvalid %b",
               cycle, csr_cycle, csr_rst_n, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_arvalid);
    end
    if (csr_clk === 1'b1 && csr_reset_end >= 0 && !csr_reset_pin && !csr_reset_window()) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail($sformatf("register slave handshake unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
    end
    if (csr_clk === 1'b1 && csr_reset_window()) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("register slave active in reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
    end
  end

  longint write_response_cycle = 0;
  longint read_address_cycle = 0;
  longint read_data_cycle = 0;
  bit     access_dropped = 1'b0;

  function automatic bit csr_reset_since(longint start);
    return csr_reset_pin || csr_reset_start > start;
  endfunction

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int ready_delay = 0);
    int waited;
    response = 2'bxx;
    access_dropped = 1'b0;
    csr_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1)) begin
      if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) begin
        fail($sformatf("write to %02h: awready %b and wready %b apart", address, s_axil_awready, s_axil_wready));
      end
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("write to %02h: no awready", address));
      csr_point();
      if (csr_reset_pin) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        access_dropped = 1'b1;
        return;
      end
    end

    // Address and data taken at the end of this cycle
    csr_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = $urandom();
    s_axil_wdata = $urandom();
    if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) begin
      fail($sformatf("write to %02h: awready or wready high for more than one cycle", address));
    end
    waited = 1;
    while (s_axil_bvalid !== 1'b1) begin
      if (csr_reset_pin) begin
        access_dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > RESPONSE_LIMIT) fail($sformatf("write to %02h: bvalid later than %0d cycles after the handshake", address, RESPONSE_LIMIT));
      csr_point();
    end
    write_response_cycle = cycle;

    // Response held until bready
    for (int index = 0; index < ready_delay; index++) begin
      csr_point();
      if (csr_reset_pin) begin
        access_dropped = 1'b1;
        return;
      end
      if (s_axil_bvalid !== 1'b1) fail($sformatf("write to %02h: bvalid fell before bready", address));
    end
    s_axil_bready = 1'b1;
    response = s_axil_bresp;
    csr_point();
    s_axil_bready = 1'b0;
  endtask

  // With at_once the address is presented in the current cycle
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int ready_delay = 0, input bit at_once = 1'b0);
    int waited;
    data = 'x;
    response = 2'bxx;
    access_dropped = 1'b0;
    if (!at_once) csr_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("read of %02h: no arready", address));
      csr_point();
      if (csr_reset_pin) begin
        s_axil_arvalid = 1'b0;
        access_dropped = 1'b1;
        return;
      end
    end
    read_address_cycle = cycle;

    csr_point();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = $urandom();
    if (s_axil_arready === 1'b1) fail($sformatf("read of %02h: arready high for more than one cycle", address));
    waited = 1;
    while (s_axil_rvalid !== 1'b1) begin
      if (csr_reset_pin) begin
        access_dropped = 1'b1;
        return;
      end
      waited++;
      if (waited > RESPONSE_LIMIT) fail($sformatf("read of %02h: rvalid later than %0d cycles after the handshake", address, RESPONSE_LIMIT));
      csr_point();
    end
    read_data_cycle = cycle;
    for (int index = 0; index < ready_delay; index++) begin
      csr_point();
      if (s_axil_rvalid !== 1'b1) fail($sformatf("read of %02h: rvalid fell before rready", address));
    end
    s_axil_rready = 1'b1;
    data = s_axil_rdata;
    response = s_axil_rresp;
    if ($isunknown(data) || $isunknown(response)) fail($sformatf("read of %02h: data %h response %b unknown", address, data, response));
    csr_point();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response !== OKAY) fail($sformatf("write of %08h to %02h: response %b", data, address, response));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read of %02h: response %b", address, response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // A counter read in traffic holds a value of some cycle between the
  // handshakes, each event counted within COUNT_LAG cycles
  task automatic expect_counter(logic [7:0] address, ref longint history [HISTORY], input string what);
    logic [31:0] data;
    longint low;
    longint high;
    read_register(address, data);
    if (cycle - read_address_cycle + COUNT_LAG >= HISTORY) fail("counter history too short");
    low = history[(read_address_cycle - COUNT_LAG) % HISTORY];
    high = history[read_data_cycle % HISTORY];
    if (data < low[31:0] || data > high[31:0]) begin
      fail($sformatf("%s: register %02h reads %0d, expected %0d to %0d", what, address, data, low, high));
    end
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic clear_core_state();
    egress.clear();
    ingress_queue.delete();
    packet_beat = 0;
    gap_planned = 1'b0;
    gap_left = 0;
    packet_errors.delete();
    next_sequence = 16'h0;
    bytes_in_total = 0;
    bytes_out_total = 0;
    chunks_total = 0;
    errors_total = 0;
    parse_errors_total = 0;
    chunk_error_seen = 1'b0;
    parse_error_seen = 1'b0;
    for (int engine = 0; engine < 8; engine++) engine_last_sequence[engine] = -1;
    foreach (bytes_in_history[index]) begin
      bytes_in_history[index] = 0;
      bytes_out_history[index] = 0;
      chunks_history[index] = 0;
      errors_history[index] = 0;
    end
  endtask

  // Core reset for `length` edges; `phase` picks the core cycle of the
  // csr_clk period in which the pin falls
  task automatic core_reset(int length, int phase = 0, bit random_inputs = 1'b0, int packets_after = 0);
    @(negedge core_clk);
    while ((csr_clk === 1'b1) != (phase == 0)) @(negedge core_clk);
    core_reset_pin = 1'b1;
    core_rst_n = 1'b0;
    core_reset_start = cycle;
    egress_ignore = 1'b1;
    ingress_presenting = 1'b0;
    s_axis_tvalid = 1'b0;
    for (int index = 0; index < length; index++) begin
      if (random_inputs) begin
        s_axis_tvalid = $urandom_range(1, 0);
        s_axis_tdata = {16{$urandom()}};
        s_axis_tkeep = {2{$urandom()}};
        s_axis_tlast = $urandom_range(1, 0);
      end
      if (index == 2) clear_core_state();
      @(negedge core_clk);
    end
    if (length <= 2) clear_core_state();
    s_axis_tvalid = 1'b0;

    // Traffic presented in the first cycle after the reset ends
    if (packets_after > 0) begin
      mixed_traffic(packets_after);
      {s_axis_tlast, s_axis_tkeep, s_axis_tdata} = ingress_queue[0];
      s_axis_tvalid = 1'b1;
      ingress_presenting = 1'b1;
    end
    core_rst_n = 1'b1;
    core_reset_pin = 1'b0;
    core_reset_end = cycle;
    egress_ignore = 1'b0;
  endtask

  task automatic csr_reset(int length);
    csr_point();
    csr_reset_pin = 1'b1;
    csr_rst_n = 1'b0;
    csr_reset_start = csr_cycle;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    for (int index = 0; index < length; index++) csr_point();
    csr_rst_n = 1'b1;
    csr_reset_pin = 1'b0;
    csr_reset_end = csr_cycle;
    ctrl_value = CTRL_RESET;
  endtask

  // ------------------------------------------------------------------------
  // Background steps
  // ------------------------------------------------------------------------

  // Steps that run beside the main sequence start on a request and clear it
  // when done; the bench uses no fork, which the simulator's split C++
  // functions do not always compile
  bit          core_reset_request = 1'b0;
  bit          core_reset_on_csr = 1'b0;
  int          core_reset_delay = 0;
  int          core_reset_phase = 0;

  initial begin
    forever begin
      wait (core_reset_request);
      if (core_reset_on_csr) csr_point();
      repeat (core_reset_delay) @(negedge core_clk);
      core_reset(CORE_RESET_CYCLES, core_reset_phase, 1'b0);
      core_reset_request = 1'b0;
    end
  end

  bit          csr_reset_request = 1'b0;
  int          csr_reset_delay = 0;
  int          csr_reset_length = CSR_RESET_CYCLES;
  bit          csr_reset_read = 1'b0;
  bit          read_request = 1'b0;
  logic [7:0]  read_request_address = '0;
  logic [31:0] background_data = '0;
  logic [1:0]  background_response = '0;

  // Register reset, then a read presented in its first cycle when asked
  initial begin
    forever begin
      wait (csr_reset_request);
      repeat (csr_reset_delay) @(negedge core_clk);
      csr_reset(csr_reset_length);
      if (csr_reset_read) axil_read(CHUNKS_ADDRESS, background_data, background_response, 0, 1'b1);
      csr_reset_request = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      axil_read(read_request_address, background_data, background_response);
      read_request = 1'b0;
    end
  end

  task automatic start_core_reset(int delay, int phase, bit on_csr);
    core_reset_delay = delay;
    core_reset_phase = phase;
    core_reset_on_csr = on_csr;
    core_reset_request = 1'b1;
  endtask

  task automatic start_csr_reset(int delay, int length, bit read_after);
    csr_reset_delay = delay;
    csr_reset_length = length;
    csr_reset_read = read_after;
    csr_reset_request = 1'b1;
  endtask

  task automatic wait_background();
    wait (!core_reset_request && !csr_reset_request && !read_request);
  endtask

  // ------------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------------

  logic [31:0] ctrl_value = CTRL_RESET;

  function automatic bit staging_enabled();
    return ctrl_value[1];
  endfunction

  // Assigns sequence numbers, registers the chunks and queues the beats
  task automatic send_packet(framing_packet packet);
    ingress_beat_t beats[$];
    foreach (packet.chunks[index]) begin
      packet.chunks[index].sequence_number = next_sequence;
      next_sequence++;
    end
    foreach (packet.chunks[index]) begin
      expected_chunk expected;
      expected = packet.chunks[index].expected();
      expected.engines = engine_mask;
      void'(egress.expect_chunk(expected));
    end
    packet.beats(beats);
    foreach (beats[index]) ingress_queue.push_back(beats[index]);
    packet_errors.push_back(packet.parse_errors);
  endtask

  task automatic wait_done(string what, longint limit = 300000);
    longint start;
    start = cycle;
    egress_last_progress = cycle;
    while (ingress_queue.size() > 0 || egress.outstanding() > 0) begin
      @(negedge core_clk);
      if (cycle - egress_last_progress > 50000 || cycle - start > limit) begin
        fail($sformatf("%s: not done after %0d cycles, %0d chunks outstanding, first %s, %0d ingress beats queued",
                       what, cycle - start, egress.outstanding(), egress.first_pending(), ingress_queue.size()));
      end
    end
    repeat (PARSE_ERROR_LAG) @(negedge core_clk);
  endtask

  // Every counter against the stream, with the core quiet
  task automatic check_registers(string what);
    logic [31:0] data;
    expect_register(CHUNKS_ADDRESS, chunks_total[31:0], {what, ", CHUNKS"});
    expect_register(BYTES_IN_ADDRESS, bytes_in_total[31:0], {what, ", BYTES_IN"});
    expect_register(BYTES_OUT_ADDRESS, bytes_out_total[31:0], {what, ", BYTES_OUT"});
    expect_register(ERRORS_ADDRESS, errors_total[31:0], {what, ", ERRORS"});
    expect_register(ERROR_ADDRESS, {30'h0, chunk_error_seen, parse_error_seen}, {what, ", ERROR"});
    expect_register(STATUS_ADDRESS, 32'h0, {what, ", STATUS"});
    for (int engine = 0; engine < 8; engine++) begin
      logic [31:0] expected;
      expected = 32'h0;
      if (engine_last_sequence[engine] >= 0) begin
        expected[31:16] = engine_last_sequence[engine];
        expected[3:1] = egress.last_status[engine];
      end
      expect_register(ENGINE_STATUS_ADDRESS + 8'(4 * engine), expected, $sformatf("%s, ENGINE_STATUS[%0d]", what, engine));
    end
  endtask

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------

  logic [579:0] ingress_lines [0:CASE_LINES-1];
  logic [599:0] egress_lines [0:CASE_LINES-1];
  logic [515:0] engine_lines [0:CASE_LINES-1];
  logic [31:0]  meta_words [0:7];
  string        loaded_case = "";
  int           case_ingress_count = 0;
  int           case_egress_count = 0;
  int           case_chunks = 0;
  int           case_parse_errors = 0;
  bit           case_staging = 1'b1;
  bit           case_aborted [int];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    if (loaded_case == name) return;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".ingress.hex"}) || !file_exists({base, ".egress.hex"})) begin
      fail($sformatf("case %s: files missing under tests/cases", name));
    end
    foreach (meta_words[word]) meta_words[word] = '0;
    $readmemh({base, ".meta.hex"}, meta_words);
    case_ingress_count = meta_words[0];
    case_egress_count = meta_words[1];
    case_chunks = meta_words[2];
    case_parse_errors = meta_words[3];
    if (case_ingress_count > CASE_LINES || case_egress_count > CASE_LINES) begin
      fail($sformatf("case %s: more lines than the bench holds", name));
    end
    $readmemh({base, ".ingress.hex"}, ingress_lines);
    $readmemh({base, ".egress.hex"}, egress_lines);

    // Staging mode and aborted chunks from the engine stimulus, if any
    case_staging = 1'b1;
    case_aborted.delete();
    if (file_exists({base, ".engine.hex"})) begin
      int count;
      int current;
      count = meta_words[5];
      if (count > CASE_LINES) fail($sformatf("case %s: more engine lines than the bench holds", name));
      $readmemh({base, ".engine.hex"}, engine_lines);
      if (count > 0) case_staging = engine_lines[0][80];
      current = -1;
      for (int line = 0; line < count; line++) begin
        if (engine_lines[line][512]) current = engine_lines[line][47:32];
        if (engine_lines[line][513]) case_aborted[current] = 1'b1;
      end
    end
    loaded_case = name;
  endtask

  // Queues the case's ingress beats; sequence numbers continue from the
  // bench's counter, so a case can be replayed
  task automatic send_case(string name);
    int index;
    int offset;
    int lines;
    int chunks;
    load_case(name);
    offset = next_sequence;
    lines = case_ingress_count;
    chunks = case_chunks;
    if (case_packet_limit > 0) case_prefix(lines, chunks);
    for (int line = 0; line < lines; line++) begin
      ingress_queue.push_back(ingress_lines[line][576:0]);
    end
    index = 0;
    while (index < case_egress_count) begin
      expected_chunk chunk;
      string message;
      int model_sequence;
      model_sequence = egress_line_sequence(egress_lines[index]);
      if (model_sequence >= chunks) begin
        index++;
        continue;
      end
      chunk = new(16'(model_sequence + offset));
      chunk.engines = engine_mask;
      while (index < case_egress_count) begin
        beat_t beat;
        beat = egress_line_beat(egress_lines[index]);
        chunk.add_beat(beat);
        index++;
        if (beat.last) break;
      end
      if (case_aborted.exists(model_sequence) && chunk.beats[chunk.beats.size() - 1].status == STATUS_FORMAT) begin
        chunk.prefix = 1'b1;
        chunk.limit = chunk.bytes;
        if (chunk.beats[chunk.beats.size() - 1].keep == {64{1'b1}}) begin
          beat_t empty;
          empty = '0;
          empty.last = 1'b1;
          empty.status = STATUS_FORMAT;
          chunk.beats.push_back(empty);
        end
      end
      message = egress.expect_chunk(chunk);
      if (message != "") fail({"case ", name, ": ", message});
    end
    next_sequence = 16'(next_sequence + chunks);

    // Parse errors are known for the case as a whole
    parse_errors_total += case_parse_errors;
    errors_total += case_parse_errors;
    if (case_parse_errors > 0) parse_error_seen = 1'b1;
    $display("case %s: %0d ingress beats, %0d egress beats, %0d chunks, %0d parse errors, staging %0b",
             name, lines, case_egress_count, chunks, case_parse_errors, case_staging);
  endtask

  // Ingress lines and data chunks of the case's first case_packet_limit
  // packets, found by walking the chunk headers. Only a case without parse
  // errors can be cut this way.
  int case_packet_limit = 0;

  task automatic case_prefix(output int lines, output int chunks);
    int packets;
    int header_count;
    int body_left;
    logic [7:0] header [4];
    if (case_parse_errors > 0) fail("a case with parse errors cannot be cut into packets");
    lines = 0;
    chunks = 0;
    packets = 0;
    header_count = 0;
    body_left = 0;
    while (lines < case_ingress_count && packets < case_packet_limit) begin
      for (int lane = 0; lane < BEAT_BYTES; lane++) begin
        if (!ingress_lines[lines][512 + lane]) continue;
        if (body_left > 0) begin
          body_left--;
        end
        else begin
          header[header_count] = ingress_lines[lines][8*lane +: 8];
          header_count++;
          if (header_count == 4) begin
            body_left = {header[3], header[2], header[1]};
            if (header[0] <= 8'h01 && body_left >= 4) chunks++;
            header_count = 0;
          end
        end
      end
      if (ingress_lines[lines][576]) begin
        packets++;
        header_count = 0;
        body_left = 0;
      end
      lines++;
    end
  endtask

  task automatic set_staging(bit staging);
    logic [31:0] value;
    value = ctrl_value;
    value[1] = staging;
    if (value != ctrl_value) begin
      ctrl_value = value;
      write_register(CTRL_ADDRESS, ctrl_value);
      repeat (CTRL_LAG) @(negedge core_clk);
    end
  endtask

  // Runs the cases of +cases=a,b,c one after another
  task automatic run_cases(int repeats = 1);
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list)) fail("no +cases given");
    void'($value$plusargs("packets=%d", case_packet_limit));
    name = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (name != "") begin
          longint start;
          load_case(name);
          set_staging(case_staging);
          start = cycle;
          for (int round = 0; round < repeats; round++) send_case(name);
          wait_done({"case ", name});
          check_registers({"case ", name});
          $display("case %s: passed in %0d cycles", name, cycle - start);
        end
        name = "";
      end
      else begin
        name = {name, string'(list[index])};
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  task automatic test_workload();
    int repeats;
    real rate;
    longint bytes;
    if (!$value$plusargs("repeat=%d", repeats)) repeats = 1;
    ready_mode = 0;
    egress_first_cycle = -1;
    bytes = bytes_out_total;
    run_cases(repeats);
    if (egress_first_cycle < 0) fail("workload: no egress beat");
    rate = real'(bytes_out_total - bytes) / real'(egress_last_cycle - egress_first_cycle + 1);
    $display("workload: %0d egress bytes in %0d cycles, %0.2f bytes per cycle, %0d ingress bytes",
             bytes_out_total - bytes, egress_last_cycle - egress_first_cycle + 1, rate, bytes_in_total);
    if (ingress_gaps) report_gaps("workload");
    else $display("FIGURE egress_bytes_per_cycle_per_offset %0.3f", rate / PARSE_WIDTH);
  endtask

  task automatic test_streams();
    ready_mode = 0;
    run_cases(1);
    last_beat_probes();
    if (ingress_gaps) report_gaps("streams");
  endtask

  task automatic test_backpressure();
    ready_mode = 2;
    run_cases(1);
    ready_mode = 0;
    if (ingress_gaps) report_gaps("backpressure");
  endtask

  // The case runs at full ingress rate for the rate figure, and a mix of
  // the same two kinds of chunk follows with ingress gaps
  task automatic test_back_to_back();
    real rate;
    bit gaps;
    gaps = ingress_gaps;
    ingress_gaps = 1'b0;
    ready_mode = 0;
    ingress_first_cycle = -1;
    run_cases(1);
    rate = real'(bytes_in_total) / real'(ingress_last_cycle - ingress_first_cycle + 1);
    $display("back_to_back: %0d ingress bytes in %0d cycles, %0.2f bytes per cycle while staging",
             bytes_in_total, ingress_last_cycle - ingress_first_cycle + 1, rate);
    if (gaps) begin
      ingress_gaps = 1'b1;
      back_to_back_mix(12);
      wait_done("back-to-back chunks with ingress gaps");
      check_registers("back-to-back chunks with ingress gaps");
      report_gaps("back_to_back");
    end
  endtask

  // Incompressible and well-compressed chunks in turn, in one packet
  task automatic back_to_back_mix(int chunks);
    framing_packet packet;
    snappy_chunk chunk;
    packet = new();
    for (int index = 0; index < chunks; index++) begin
      if (index % 2 == 0) chunk = random_uncompressed($urandom_range(4096, 1024));
      else chunk = offset_run($urandom_range(64, 1), $urandom_range(8192, 2048));
      chunk.staging = staging_enabled();
      packet.data_chunk(chunk);
    end
    send_packet(packet);
  endtask

  // Chunk whose payload ends 33 bytes into its last beat. It ends on a copy
  // with each size of offset field, or on elements short of a longer
  // preamble, after about `size` bytes of input.
  // The lead literal steps through one beat of lengths, with new random
  // elements each try, so that a seed finds a fitting payload.
  function automatic snappy_chunk last_beat_chunk(int ending, int size);
    snappy_chunk chunk;
    int lead;
    int attempt;
    attempt = 0;
    do begin
      lead = size + 1 + attempt % BEAT_BYTES;
      attempt++;
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(lead);
      chunk.copy($urandom_range(lead, 1), $urandom_range(64, 4), 2);
      case (ending)
        0: chunk.copy($urandom_range(16, 1), $urandom_range(11, 4), 1);
        1: chunk.copy($urandom_range(lead, 1), $urandom_range(64, 1), 2);
        2: chunk.copy($urandom_range(lead, 1), $urandom_range(64, 1), 4);
        3: chunk.literal($urandom_range(20, 1));
        default: chunk.copy($urandom_range(8, 1), $urandom_range(64, 1), 2);
      endcase
      if (ending >= 3) chunk.finish(chunk.produced.size() + $urandom_range(100, 1));
      else chunk.finish();
    end while (chunk.payload.size() % BEAT_BYTES != 33 && attempt < 4096);
    if (chunk.payload.size() % BEAT_BYTES != 33) begin
      $display("[%0d] %s: last beat probe: no payload length found", cycle, test_name);
      $display("BENCH FAIL");
      $fatal(1, "last beat probe: no payload length found");
    end
    return chunk;
  endfunction

  // The byte after such a payload is a null lane at a packet end, or the
  // first byte of the next chunk (padding, stream identifier, uncompressed
  // or compressed), and the chunk starts at varied offsets of its beat.
  // Staged chunks are tried with a final copy, and with a final copy short
  // of a longer preamble.
  task automatic last_beat_probes();
    framing_packet packet;
    snappy_chunk chunk;
    for (int size = 0; size < 2; size++) begin
      for (int ending = 0; ending < 5; ending++) begin
        if (size == 1 && ending != 1 && ending != 4) continue;
        for (int follower = 0; follower < 5; follower++) begin
          packet = new();
          if ((ending + follower) % 2 == 1) packet.skippable(8'hFE, $urandom_range(60, 0));
          chunk = last_beat_chunk(ending, (size == 0) ? 16 : 1200);
          chunk.staging = staging_enabled();
          packet.data_chunk(chunk);
          case (follower)
            0: ;
            1: packet.skippable(8'hFE, $urandom_range(8, 0));
            2: packet.identifier();
            3: begin
              chunk = random_uncompressed($urandom_range(80, 1));
              chunk.staging = staging_enabled();
              packet.data_chunk(chunk);
            end
            default: begin
              chunk = random_compressed($urandom_range(80, 1));
              chunk.staging = staging_enabled();
              packet.data_chunk(chunk);
            end
          endcase
          send_packet(packet);
        end
      end
    end
    wait_done("payloads ending 33 bytes into a beat");
    check_registers("payloads ending 33 bytes into a beat");
  endtask

  task automatic test_errors();
    framing_packet packet;
    snappy_chunk chunk;

    run_cases(1);

    // Truncated packet, then a good one
    packet = new();
    packet.identifier();
    chunk = random_compressed(40000);
    chunk.staging = staging_enabled();
    packet.data_chunk(chunk);
    packet.truncate(8 + 4 + 10000);
    send_packet(packet);
    packet = new();
    chunk = random_compressed(3000);
    chunk.staging = staging_enabled();
    packet.data_chunk(chunk);
    send_packet(packet);
    wait_done("truncated packet");
    check_registers("truncated packet");

    // Eight truncated packets in a row must not stop the engines
    for (int index = 0; index < 9; index++) begin
      packet = new();
      chunk = random_uncompressed(20000);
      chunk.staging = staging_enabled();
      packet.data_chunk(chunk);
      packet.truncate(8 + 64 * $urandom_range(100, 1) + $urandom_range(63, 0));
      send_packet(packet);
    end
    packet = new();
    chunk = random_compressed(2000);
    chunk.staging = staging_enabled();
    packet.data_chunk(chunk);
    send_packet(packet);
    wait_done("truncated packets");
    check_registers("truncated packets");

    // Parse errors of each kind, each followed by a good packet
    for (int kind = 0; kind < 6; kind++) begin
      packet = new();
      chunk = random_compressed(500);
      chunk.staging = staging_enabled();
      packet.data_chunk(chunk);
      case (kind)
        0: packet.bad_header(8'h02, 10);
        1: packet.bad_header(8'h7F, 10);
        2: packet.bad_header(8'h00, 3);
        3: packet.bad_header(8'h01, 0);
        4: begin
          packet.skippable(8'h80, 100);
          packet.truncate(packet.bytes.size() - 20);
          packet.parse_errors++;
        end
        default: begin
          packet.raw('{8'h00, 8'h10});
          packet.parse_errors++;
        end
      endcase
      if (kind < 4) begin
        packet.raw('{8'h01, 8'h08, 8'h00, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88});
      end
      send_packet(packet);
      packet = new();
      chunk = random_compressed(700);
      chunk.staging = staging_enabled();
      packet.data_chunk(chunk);
      send_packet(packet);
    end
    wait_done("parse errors");
    check_registers("parse errors");

    // Error bits clear on a write of 1 in their lane only
    write_register(ERROR_ADDRESS, 32'h3, 4'h0);
    expect_register(ERROR_ADDRESS, {30'h0, chunk_error_seen, parse_error_seen}, "ERROR after a write with no strobe");
    write_register(ERROR_ADDRESS, 32'h1);
    parse_error_seen = 1'b0;
    expect_register(ERROR_ADDRESS, {30'h0, chunk_error_seen, 1'b0}, "ERROR after clearing PARSE");
    write_register(ERROR_ADDRESS, 32'h2);
    chunk_error_seen = 1'b0;
    expect_register(ERROR_ADDRESS, 32'h0, "ERROR after clearing CHUNK");
    if (ingress_gaps) report_gaps("errors");
  endtask

  task automatic test_registers();
    framing_packet packet;
    snappy_chunk chunk;
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] unmapped [6] = '{8'h1C, 8'h40, 8'h44, 8'h80, 8'hC0, 8'hFC};

    // Reset values
    expect_register(CTRL_ADDRESS, CTRL_RESET, "CTRL reset value");
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS reset value");
    expect_register(ERROR_ADDRESS, 32'h0, "ERROR reset value");
    expect_register(CHUNKS_ADDRESS, 32'h0, "CHUNKS reset value");
    expect_register(BYTES_IN_ADDRESS, 32'h0, "BYTES_IN reset value");
    expect_register(BYTES_OUT_ADDRESS, 32'h0, "BYTES_OUT reset value");
    expect_register(ERRORS_ADDRESS, 32'h0, "ERRORS reset value");
    for (int engine = 0; engine < 8; engine++) begin
      expect_register(ENGINE_STATUS_ADDRESS + 8'(4 * engine), 32'h0, $sformatf("ENGINE_STATUS[%0d] reset value", engine));
    end

    // Byte addresses ignore bits 1:0
    axil_read(CTRL_ADDRESS | 8'h3, data, response);
    if (response !== OKAY || data !== CTRL_RESET) fail($sformatf("CTRL at offset 3 reads %08h response %b", data, response));

    // Unmapped offsets
    foreach (unmapped[index]) begin
      axil_read(unmapped[index], data, response);
      if (response !== SLVERR || data !== 32'h0) fail($sformatf("read of unmapped %02h: %08h response %b", unmapped[index], data, response));
      axil_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR) fail($sformatf("write of unmapped %02h: response %b", unmapped[index], response));
    end
    expect_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after writes to unmapped offsets");

    // Read-only registers ignore writes
    for (int index = 0; index < 14; index++) begin
      logic [7:0] address;
      address = (index < 6) ? STATUS_ADDRESS + 8'(4 * index) : ENGINE_STATUS_ADDRESS + 8'(4 * (index - 6));
      if (address == ERROR_ADDRESS) continue;
      axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response !== OKAY) fail($sformatf("write of read-only %02h: response %b", address, response));
      expect_register(address, 32'h0, $sformatf("read-only %02h after a write", address));
    end

    // Byte lanes of CTRL, reserved bits read 0
    write_register(CTRL_ADDRESS, 32'hFFFF_0000, 4'hC);
    expect_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after a write of reserved bytes");
    write_register(CTRL_ADDRESS, 32'h0000_0000, 4'h2);
    expect_register(CTRL_ADDRESS, 32'h0000_0003, "CTRL after clearing ENGINE_EN");
    write_register(CTRL_ADDRESS, 32'hFFFF_A5FC, 4'h3);
    expect_register(CTRL_ADDRESS, 32'h0000_A500, "CTRL after a write of both low lanes");
    write_register(CTRL_ADDRESS, CTRL_RESET);
    expect_register(CTRL_ADDRESS, CTRL_RESET, "CTRL restored");
    ctrl_value = CTRL_RESET;

    // Handshakes with a slow master
    axil_write(CTRL_ADDRESS, CTRL_RESET, 4'hF, response, 3);
    axil_read(CTRL_ADDRESS, data, response, 3);
    if (data !== CTRL_RESET) fail("CTRL read with a late rready");

    // Write and read in the same cycle: the write goes first
    write_read_same_cycle(32'h0000_0F01);
    write_read_same_cycle(CTRL_RESET);
    ctrl_value = CTRL_RESET;

    // Address without data, and a read: the read goes first
    address_before_data();

    // Engine enables: only engines 0 to 3 take chunks
    ctrl_value = 32'h0000_0F03;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);
    engine_mask = 8'h0F;
    packet = new();
    for (int index = 0; index < 12; index++) begin
      chunk = random_compressed($urandom_range(3000, 100));
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    send_packet(packet);
    wait_done("ENGINE_EN 0x0F");
    check_registers("ENGINE_EN 0x0F");
    ctrl_value = CTRL_RESET;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);
    engine_mask = 8'hFF;

    // ENABLE clear holds the ingress in mid-packet
    packet = new();
    for (int index = 0; index < 4; index++) begin
      chunk = random_compressed(4000);
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    send_packet(packet);
    repeat (20) @(negedge core_clk);
    write_register(CTRL_ADDRESS, ctrl_value & ~32'h1);
    repeat (CTRL_LAG) @(negedge core_clk);
    begin
      longint held;
      held = ingress_beats;
      repeat (200) @(negedge core_clk);
      if (ingress_beats != held) fail("ingress beats taken with CTRL.ENABLE clear");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high with CTRL.ENABLE clear");
      read_register(STATUS_ADDRESS, data);
      if (data[8] !== 1'b1) fail($sformatf("STATUS %08h: PARSER_BUSY clear inside a packet", data));
    end
    write_register(CTRL_ADDRESS, ctrl_value);
    wait_done("ENABLE cleared in mid-packet");
    check_registers("ENABLE cleared in mid-packet");

    // Busy bits and counters while engines are busy and the egress stalled
    ready_mode = 3;
    packet = new();
    for (int index = 0; index < 10; index++) begin
      chunk = random_compressed(8000);
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    send_packet(packet);
    repeat (3000) @(negedge core_clk);
    expect_register(STATUS_ADDRESS, 32'h0000_01FF, "STATUS with every engine busy");
    expect_register(CTRL_ADDRESS, ctrl_value, "CTRL with every engine busy");
    write_register(CTRL_ADDRESS, ctrl_value);
    write_register(ERROR_ADDRESS, 32'h3);
    parse_error_seen = 1'b0;
    chunk_error_seen = 1'b0;
    expect_register(ERROR_ADDRESS, 32'h0, "ERROR cleared with every engine busy");
    for (int index = 0; index < 5; index++) begin
      axil_write(STATUS_ADDRESS + 8'(4 * index) + ((index > 0) ? 8'h4 : 8'h0), 32'hFFFF_FFFF, 4'hF, response);
      if (response !== OKAY) fail("write of a read-only register with every engine busy: response");
    end
    expect_register(STATUS_ADDRESS, 32'h0000_01FF, "STATUS after writes with every engine busy");
    for (int engine = 0; engine < 8; engine++) begin
      read_register(ENGINE_STATUS_ADDRESS + 8'(4 * engine), data);
      if (data[0] !== 1'b1) fail($sformatf("ENGINE_STATUS[%0d] busy bit clear while the engine is busy", engine));
    end
    ready_mode = 1;
    ready_percent = 50;
    repeat (20) begin
      expect_counter(BYTES_IN_ADDRESS, bytes_in_history, "BYTES_IN in traffic");
      expect_counter(BYTES_OUT_ADDRESS, bytes_out_history, "BYTES_OUT in traffic");
      expect_counter(CHUNKS_ADDRESS, chunks_history, "CHUNKS in traffic");
      expect_counter(ERRORS_ADDRESS, errors_history, "ERRORS in traffic");
    end
    ready_mode = 0;
    wait_done("registers in traffic");
    check_registers("registers in traffic");

    // A chunk error sets ERROR.CHUNK and counts in ERRORS
    packet = new();
    chunk = random_compressed(1000);
    chunk.corrupt_crc();
    chunk.staging = 1'b1;
    packet.data_chunk(chunk);
    send_packet(packet);
    wait_done("CRC error");
    check_registers("CRC error");
    write_register(ERROR_ADDRESS, 32'h2);
    chunk_error_seen = 1'b0;
    check_registers("ERROR.CHUNK cleared");

    error_clear_timing();
  endtask

  // First core cycle of each write response
  longint bvalid_rise_cycle = -1;
  logic   bvalid_before = 1'b0;

  always @(negedge core_clk) begin
    if (s_axil_bvalid === 1'b1 && !bvalid_before) bvalid_rise_cycle = cycle;
    bvalid_before = (s_axil_bvalid === 1'b1);
  end

  // A write of 1 to ERROR.CHUNK clears it at the end of the first core cycle
  // in which bvalid is high. A last beat with a status bit taken at the
  // egress from two core cycles before that one on sets the bit again.
  localparam int CLEAR_KEEP_OFFSET = -2;

  task automatic error_clear_timing();
    logic [1:0] response;
    int offset;
    int kept_low;
    int cleared_high;
    kept_low = 100;
    cleared_high = -100;
    for (int delay = 1; delay <= 8; delay++) begin
      hold_error_beat();
      csr_point();
      ready_release_cycle = cycle + delay;
      ready_mode = 4;
      axil_write(ERROR_ADDRESS, 32'h2, 4'hF, response);
      if (response !== OKAY) fail("error clear timing: write response");
      while (cycle <= ready_release_cycle) @(negedge core_clk);
      if (egress_last_cycle != ready_release_cycle) fail("error clear timing: last beat not taken in its cycle");
      ready_mode = 0;
      offset = int'(ready_release_cycle - bvalid_rise_cycle);
      chunk_error_seen = (offset >= CLEAR_KEEP_OFFSET);
      if (chunk_error_seen && offset < kept_low) kept_low = offset;
      if (!chunk_error_seen && offset > cleared_high) cleared_high = offset;
      repeat (COUNT_LAG) @(negedge core_clk);
      expect_register(ERROR_ADDRESS, {30'h0, chunk_error_seen, parse_error_seen},
                      $sformatf("ERROR after a clear with a CRC error taken %0d core cycles from bvalid", offset));
    end
    $display("error clear timing: cleared up to offset %0d, kept from offset %0d", cleared_high, kept_low);
    if (kept_low != CLEAR_KEEP_OFFSET || cleared_high != CLEAR_KEEP_OFFSET - 1) fail("error clear timing: offsets around the clear not all reached");
    wait_done("error clear timing");
    check_registers("error clear timing");
  endtask

  task automatic write_read_same_cycle(logic [31:0] value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    read_request_address = CTRL_ADDRESS;
    read_request = 1'b1;
    axil_write(CTRL_ADDRESS, value, 4'hF, write_response);
    wait_background();
    data = background_data;
    read_response = background_response;
    if (write_response !== OKAY || read_response !== OKAY) fail("write and read in one cycle: responses");
    if (read_address_cycle <= write_response_cycle) fail("write and read in one cycle: read taken before the write's response");
    if (data !== value) fail($sformatf("write and read in one cycle: read %08h, expected the written %08h", data, value));
  endtask

  task automatic address_before_data();
    logic [31:0] data;
    logic [1:0] response;
    csr_point();
    s_axil_awaddr = CTRL_ADDRESS;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_3301;
    s_axil_wstrb = 4'hF;
    axil_read(CTRL_ADDRESS, data, response);
    if (response !== OKAY || data !== ctrl_value) fail($sformatf("read with a write address pending: %08h response %b", data, response));
    if (s_axil_awready === 1'b1 || s_axil_wready === 1'b1) fail("write address taken without write data");
    s_axil_awvalid = 1'b0;
    csr_point();
    write_register(CTRL_ADDRESS, ctrl_value);
  endtask

  // Chunks keep their descriptor's mode however CTRL.STAGING changes
  task automatic test_staging_switch();
    framing_packet packet;
    snappy_chunk chunk;
    snappy_chunk tail;
    snappy_chunk staged;

    tail = slow_tail_chunk();

    // A long chunk in flight on each of several engines, staging cleared
    // after about 100 of its beats
    set_staging(1'b1);
    packet = new();
    for (int index = 0; index < 4; index++) begin
      chunk = random_compressed(30000 - 100 * index);
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    send_packet(packet);
    while (ingress_beats < 100 + 3 * 100) @(negedge core_clk);
    ctrl_value[1] = 1'b0;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);

    // Then a chunk that overruns only when staged
    packet = new();
    chunk = tail.clone();
    chunk.staging = 1'b0;
    packet.data_chunk(chunk);
    send_packet(packet);
    wait_done("staging cleared in mid-chunk");

    // Staging set again in the middle of an unstaged chunk
    packet = new();
    chunk = tail.clone();
    chunk.staging = 1'b0;
    packet.data_chunk(chunk);
    send_packet(packet);
    wait_started(chunk.sequence_number);
    ctrl_value[1] = 1'b1;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);
    packet = new();
    staged = tail.clone();
    staged.staging = 1'b1;
    packet.data_chunk(staged);
    send_packet(packet);
    wait_started(staged.sequence_number);

    // Register reset in the middle of an unstaged chunk: CTRL returns to
    // staging on, the chunk stays unstaged, the next one is staged
    ctrl_value[1] = 1'b0;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);
    packet = new();
    chunk = tail.clone();
    chunk.staging = 1'b0;
    packet.data_chunk(chunk);
    send_packet(packet);
    wait_started(chunk.sequence_number);
    csr_reset(CSR_RESET_CYCLES);
    repeat (CTRL_LAG) @(negedge core_clk);
    expect_register(CTRL_ADDRESS, CTRL_RESET, "CTRL after a register reset");
    packet = new();
    staged = tail.clone();
    staged.staging = 1'b1;
    packet.data_chunk(staged);
    send_packet(packet);
    wait_done("register reset in mid-chunk");
    check_registers("staging switch");
    $display("staging switch: 4 staged chunks with STAGING cleared, 3 unstaged and 2 staged copies of a chunk that overruns only when staged");
    if (ingress_gaps) report_gaps("staging_switch");
  endtask

  // Waits until a chunk's first beat has left the egress
  task automatic wait_started(logic [15:0] chunk_sequence);
    longint start;
    start = cycle;
    while (egress.pending.exists(chunk_sequence) && egress.pending[chunk_sequence].next == 0) begin
      @(negedge core_clk);
      if (cycle - start > 100000) fail($sformatf("sequence %0d never started", chunk_sequence));
    end
  endtask

  // Input ahead of output by far more than the tail buffer
  function automatic snappy_chunk slow_tail_chunk();
    snappy_chunk chunk;
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(16);
    while (!chunk.failed && chunk.produced.size() < 30000) chunk.copy(16, 64, 2);
    while (!chunk.failed && chunk.produced.size() + 205 <= WINDOW_BYTES) begin
      chunk.literal(200, 1);
      for (int index = 0; index < 5; index++) chunk.copy(3000 + index, 1, 4);
    end
    chunk.literal(WINDOW_BYTES - chunk.produced.size());
    chunk.finish();
    return chunk;
  endfunction

  // Traffic of small chunks of both types across every engine
  task automatic mixed_traffic(int packets);
    framing_packet packet;
    snappy_chunk chunk;
    for (int index = 0; index < packets; index++) begin
      packet = new();
      if ($urandom_range(1, 0)) packet.identifier();
      for (int count = $urandom_range(4, 1); count > 0; count--) begin
        if ($urandom_range(3, 0) == 0) chunk = random_uncompressed($urandom_range(3000, 0));
        else chunk = random_compressed($urandom_range(5000, 1));
        chunk.staging = staging_enabled();
        packet.data_chunk(chunk);
        if ($urandom_range(3, 0) == 0) packet.skippable(8'hFE, $urandom_range(100, 0));
      end
      send_packet(packet);
    end
  endtask

  // A random wait that ends early while traffic is still in flight
  task automatic traffic_wait(int limit);
    for (int wait_cycles = $urandom_range(limit, 10); wait_cycles > 0 && egress.outstanding() > 2; wait_cycles--) begin
      @(negedge core_clk);
    end
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [1:0] response;

    for (int phase = 0; phase < 2; phase++) begin

      // Core reset alone in mid-traffic, then an ingress beat at once
      mixed_traffic(6);
      traffic_wait(3000);
      $display("core reset alone, phase %0d: %0d chunks outstanding", phase, egress.outstanding());
      core_reset(CORE_RESET_CYCLES, phase, 1'b1, 3);
      wait_done($sformatf("core reset, phase %0d", phase));
      check_registers($sformatf("core reset, phase %0d", phase));
      expect_register(CTRL_ADDRESS, ctrl_value, "CTRL kept through a core reset");

      // Register reset alone in mid-traffic, then an access at once
      write_register(CTRL_ADDRESS, 32'h0000_7F01);
      ctrl_value = 32'h0000_7F01;
      mixed_traffic(4);
      traffic_wait(2000);
      $display("register reset alone, phase %0d: %0d chunks outstanding", phase, egress.outstanding());
      csr_reset(CSR_RESET_CYCLES);
      axil_read(CTRL_ADDRESS, data, response, 0, 1'b1);
      if (response !== OKAY || data !== CTRL_RESET) fail($sformatf("first read after a register reset: %08h response %b", data, response));
      wait_done($sformatf("register reset, phase %0d", phase));
      check_registers($sformatf("register reset, phase %0d", phase));

      // Both resets together, in either order
      mixed_traffic(4);
      traffic_wait(2000);
      $display("both resets, phase %0d: %0d chunks outstanding", phase, egress.outstanding());
      start_csr_reset(phase, CSR_RESET_CYCLES + phase, 1'b1);
      core_reset(CORE_RESET_CYCLES, phase, 1'b1, 2);
      wait_background();
      if (background_response !== OKAY) fail("first read after both resets: response");
      wait_done($sformatf("both resets, phase %0d", phase));
      check_registers($sformatf("both resets, phase %0d", phase));
    end

    // A core reset in each cycle of a CTRL write: the write completes
    for (int offset = 0; offset < 8; offset++) begin
      logic [1:0] write_response;
      start_core_reset(offset, offset % 2, 1'b1);
      axil_write(CTRL_ADDRESS, 32'h0000_5503, 4'hF, write_response);
      wait_background();
      if (write_response !== OKAY) fail($sformatf("CTRL write with a core reset after %0d cycles: response %b", offset, write_response));
      expect_register(CTRL_ADDRESS, 32'h0000_5503, $sformatf("CTRL after a core reset %0d cycles into its write", offset));
      write_register(CTRL_ADDRESS, CTRL_RESET);
    end
    ctrl_value = CTRL_RESET;

    // A register reset in each cycle of a CTRL write: CTRL ends at reset
    for (int offset = 0; offset < 8; offset++) begin
      logic [1:0] write_response;
      start_csr_reset(offset, CSR_RESET_CYCLES, 1'b0);
      axil_write(CTRL_ADDRESS, 32'h0000_0001, 4'hF, write_response);
      wait_background();
      expect_register(CTRL_ADDRESS, CTRL_RESET, $sformatf("CTRL after a register reset %0d cycles into its write", offset));
    end

    // A core reset in each cycle of a counter read
    mixed_traffic(8);
    repeat (2000) @(negedge core_clk);
    for (int offset = 0; offset < 8; offset++) begin
      // Chunks may still leave until the reset reaches the counters, so the
      // bound is the most seen before the bench's own count is cleared
      chunks_peak = chunks_total;
      start_core_reset(offset, offset % 2, 1'b1);
      axil_read(CHUNKS_ADDRESS, data, response);
      wait_background();
      if (response !== OKAY || (data !== 32'h0 && data > chunks_peak[31:0])) begin
        fail($sformatf("CHUNKS read with a core reset after %0d cycles: %0d, response %b", offset, data, response));
      end
      mixed_traffic(1);
      repeat (500) @(negedge core_clk);
    end
    wait_done("resets during reads");

    // A core reset in each cycle of an ERROR clear: the bits end at 0
    for (int offset = 0; offset < 8; offset++) begin
      framing_packet packet;
      snappy_chunk chunk;
      logic [1:0] write_response;
      packet = new();
      chunk = random_compressed(300);
      chunk.corrupt_crc();
      chunk.staging = staging_enabled();
      packet.data_chunk(chunk);
      packet.bad_header(8'h05, 4);
      send_packet(packet);
      wait_done("error before a clear");
      start_core_reset(offset, offset % 2, 1'b1);
      axil_write(ERROR_ADDRESS, 32'h3, 4'hF, write_response);
      wait_background();
      repeat (CTRL_LAG) @(negedge core_clk);
      expect_register(ERROR_ADDRESS, 32'h0, $sformatf("ERROR after a core reset %0d cycles into its clear", offset));
    end

    // A register reset in each cycle of a read: no response, and the next
    // read is answered normally
    for (int offset = 0; offset < 8; offset++) begin
      start_csr_reset(offset, CSR_RESET_CYCLES, 1'b0);
      axil_read(STATUS_ADDRESS, data, response);
      wait_background();
      if (!access_dropped && response !== OKAY) fail($sformatf("read completed around a register reset: response %b", response));
      expect_register(CTRL_ADDRESS, CTRL_RESET, $sformatf("read after a register reset %0d cycles into a read", offset));
    end
    check_registers("end of resets");
    $display("resets in each cycle of a CTRL write, an ERROR clear and a counter read: 8 offsets each, both resets");
  endtask

  // ------------------------------------------------------------------------
  // Register resets that cut a transaction
  // ------------------------------------------------------------------------

  localparam int CUT_READ   = 0;
  localparam int CUT_CTRL   = 1;
  localparam int CUT_ERROR  = 2;
  localparam int CUT_STATUS = 3;

  localparam int CUT_FIRST_START = -1;
  localparam int CUT_LAST_START  = 5;
  localparam int CUT_QUIET       = 8;

  localparam logic [31:0] CUT_CTRL_BEFORE = 32'h0000_FE03;
  localparam logic [31:0] CUT_CTRL_DATA   = 32'h0000_0F01;

  int cut_misses = 0;

  // Accesses cut before their address handshake, between it and the
  // response, after the response, and presented after the reset
  int cut_outcomes [4] = '{default: 0};

  task automatic cut_miss(string message);
    cut_misses++;
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  // One access cut by a register reset, driven cycle by cycle. The access
  // is due in csr cycle 0 and the pin is low in cycles start to
  // start + length - 1. The master is reset with the pin, or one edge later
  // with `late`, and an access it has not presented by then is presented
  // once its reset ends. While in reset it drives its valids and readies
  // low and a clear of both ERROR bits on the write channels, so a pending
  // response stays pending.
  // A response is allowed in a cycle with the pin high only for an address
  // handshake at an edge that sampled the pin high since the last low one.
  task automatic register_cut(input int kind, input int length, input int start, input bit late, input string what,
                              output bit taken_before, output bit taken_after, output bit answered_before);
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    bit          pin_low;
    bit          master_reset;
    bit          reset_done;
    bit          issued;
    bit          presenting;
    bit          handshake;
    int          writes_open;
    int          reads_open;
    int          waited;
    int          open_cycles;
    int          quiet;

    write = (kind != CUT_READ);
    case (kind)
      CUT_CTRL:   {address, data} = {CTRL_ADDRESS, CUT_CTRL_DATA};
      CUT_ERROR:  {address, data} = {ERROR_ADDRESS, 32'h1};
      CUT_STATUS: {address, data} = {STATUS_ADDRESS, 32'hFFFF_FFFF};
      default:    {address, data} = {STATUS_ADDRESS, 32'h0};
    endcase
    {taken_before, taken_after, answered_before} = '0;
    {issued, presenting} = '0;
    writes_open = 0;
    reads_open = 0;
    waited = 0;
    open_cycles = 0;
    quiet = 0;

    for (int step = -2; quiet < CUT_QUIET; step++) begin
      csr_point();
      pin_low = (step >= start && step < start + length);
      master_reset = late ? (step > start && step <= start + length) : pin_low;
      reset_done = (step >= start + length);

      // Pin
      if (pin_low && !csr_reset_pin) begin
        csr_reset_pin = 1'b1;
        csr_reset_start = csr_cycle;
      end
      if (!pin_low && csr_reset_pin) begin
        csr_reset_pin = 1'b0;
        csr_reset_end = csr_cycle;
        ctrl_value = CTRL_RESET;
      end
      csr_rst_n = !pin_low;

      // Master
      if (master_reset) begin
        presenting = 1'b0;
        {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid} = '0;
        s_axil_awaddr = ERROR_ADDRESS;
        s_axil_wdata = 32'h3;
        s_axil_wstrb = 4'hF;
        s_axil_araddr = $urandom();
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
      end
      else begin
        if (!issued && step >= 0) begin
          issued = 1'b1;
          presenting = 1'b1;
        end
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        s_axil_awvalid = presenting && write;
        s_axil_wvalid = presenting && write;
        s_axil_arvalid = presenting && !write;
        s_axil_awaddr = (presenting && write) ? address : 8'($urandom());
        s_axil_wdata = (presenting && write) ? data : $urandom();
        s_axil_wstrb = (presenting && write) ? 4'hF : 4'($urandom());
        s_axil_araddr = (presenting && !write) ? address : 8'($urandom());
      end

      // Address handshake at the edge that ends this cycle
      handshake = 1'b0;
      if (presenting) begin
        if (write) begin
          handshake = (s_axil_awready === 1'b1 && s_axil_wready === 1'b1);
          if (!handshake && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1)) begin
            cut_miss($sformatf("%s: awready %b and wready %b apart in csr cycle %0d", what, s_axil_awready, s_axil_wready, step));
          end
        end
        else begin
          handshake = (s_axil_arready === 1'b1);
        end
        waited++;
        if (waited > HANDSHAKE_LIMIT) fail($sformatf("%s: no address handshake", what));
      end
      if (handshake) begin
        presenting = 1'b0;
        if (!pin_low) begin
          if (write) writes_open++;
          else reads_open++;
          if (reset_done) taken_after = 1'b1;
          else taken_before = 1'b1;
        end
      end

      // Responses, judged in the cycles with the pin high
      if (!pin_low && s_axil_bvalid === 1'b1) begin
        if (writes_open == 0) begin
          cut_miss($sformatf("%s: bvalid in csr cycle %0d with no write outstanding", what, step));
        end
        else if (s_axil_bready) begin
          writes_open--;
          if (!reset_done) answered_before = 1'b1;
          if (s_axil_bresp !== OKAY) cut_miss($sformatf("%s: bresp %b", what, s_axil_bresp));
        end
      end
      if (!pin_low && s_axil_rvalid === 1'b1) begin
        if (reads_open == 0) begin
          cut_miss($sformatf("%s: rvalid in csr cycle %0d with no read outstanding, rdata %08h", what, step, s_axil_rdata));
        end
        else if (s_axil_rready) begin
          reads_open--;
          if (!reset_done) answered_before = 1'b1;
          if (s_axil_rresp !== OKAY || s_axil_rdata !== 32'h0) begin
            cut_miss($sformatf("%s: STATUS read %08h, response %b", what, s_axil_rdata, s_axil_rresp));
          end
        end
      end
      if (pin_low) begin
        writes_open = 0;
        reads_open = 0;
      end
      open_cycles = (writes_open + reads_open > 0) ? open_cycles + 1 : 0;
      if (open_cycles > RESPONSE_LIMIT) fail($sformatf("%s: no response %0d cycles after the handshake", what, RESPONSE_LIMIT));

      // Quiet cycles after the reset with nothing open
      if (reset_done && !master_reset && issued && !presenting && writes_open + reads_open == 0) quiet++;
      else quiet = 0;
    end

    {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bready, s_axil_rready} = '0;
  endtask

  // Both ERROR bits set again by a chunk with a CRC error and a bad header
  task automatic raise_errors(string what);
    framing_packet packet;
    snappy_chunk chunk;
    if (ctrl_value != CTRL_RESET) begin
      ctrl_value = CTRL_RESET;
      write_register(CTRL_ADDRESS, ctrl_value);
      repeat (CTRL_LAG) @(negedge core_clk);
    end
    engine_mask = 8'hFF;
    packet = new();
    chunk = random_compressed(300);
    chunk.corrupt_crc();
    chunk.staging = staging_enabled();
    packet.data_chunk(chunk);
    packet.bad_header(8'h05, 4);
    send_packet(packet);
    wait_done(what);
    expect_register(ERROR_ADDRESS, 32'h3, what);
  endtask

  // A write of 1 to ERROR.PARSE takes effect only at a handshake edge that
  // samples the pin high, and once bvalid has been seen it must have. CTRL
  // reads its reset value unless the CTRL write was taken after the reset.
  task automatic register_cut_case(int kind, int length, int start, bit late);
    string       names [4] = '{"read of STATUS", "write to CTRL", "write to ERROR", "write to STATUS"};
    string       what;
    string       master;
    string       taken;
    string       expected_error;
    bit          taken_before;
    bit          taken_after;
    bit          answered_before;
    bit          missed;
    logic [31:0] error_value;
    logic [31:0] ctrl_read;
    logic [31:0] ctrl_expected;
    int          misses;
    if (late) master = "one edge later";
    else master = "with the pin";
    what = $sformatf("%s, %0d-cycle reset from cycle %0d, master reset %s", names[kind], length, start, master);
    misses = cut_misses;

    // Normal write and read before the cut
    ctrl_value = CUT_CTRL_BEFORE;
    write_register(CTRL_ADDRESS, ctrl_value);
    expect_register(CTRL_ADDRESS, ctrl_value, {what, ", CTRL before the cut"});

    register_cut(kind, length, start, late, what, taken_before, taken_after, answered_before);

    // ERROR
    read_register(ERROR_ADDRESS, error_value);
    if (kind == CUT_ERROR && (taken_after || answered_before)) begin
      missed = (error_value !== 32'h2);
      expected_error = "00000002";
    end
    else if (kind == CUT_ERROR && taken_before) begin
      missed = (error_value !== 32'h2 && error_value !== 32'h3);
      expected_error = "00000002 or 00000003";
    end
    else begin
      missed = (error_value !== 32'h3);
      expected_error = "00000003";
    end
    if (missed) cut_miss($sformatf("%s: ERROR reads %08h after the reset, expected %s", what, error_value, expected_error));

    // CTRL
    ctrl_expected = (kind == CUT_CTRL && taken_after) ? CUT_CTRL_DATA : CTRL_RESET;
    read_register(CTRL_ADDRESS, ctrl_read);
    if (ctrl_read !== ctrl_expected) begin
      cut_miss($sformatf("%s: CTRL reads %08h after the reset, expected %08h", what, ctrl_read, ctrl_expected));
    end
    ctrl_value = ctrl_read;

    if (taken_after) cut_outcomes[3]++;
    else if (answered_before) cut_outcomes[2]++;
    else if (taken_before) cut_outcomes[1]++;
    else cut_outcomes[0]++;
    if (trace || cut_misses != misses) begin
      if (taken_after) taken = "after the reset";
      else if (taken_before) taken = "before the reset";
      else taken = "never";
      $display("[%0d] %s: address taken %s, response before the reset %0b, ERROR %08h, CTRL %08h", cycle, what,
               taken, answered_before, error_value, ctrl_read);
    end

    // Both ERROR bits set for the next cut
    parse_error_seen = error_value[0];
    chunk_error_seen = error_value[1];
    if (error_value !== 32'h3) raise_errors({what, ", ERROR set again"});
  endtask

  // Every access kind, reset length, start cycle and master
  task automatic test_register_cut();
    int cases;
    cases = 0;
    raise_errors("ERROR set before the cuts");
    for (int late = 0; late < 2; late++) begin
      for (int kind = CUT_READ; kind <= CUT_STATUS; kind++) begin
        for (int length = 1; length <= 3; length++) begin
          for (int start = CUT_FIRST_START; start <= CUT_LAST_START; start++) begin
            register_cut_case(kind, length, start, late);
            cases++;
          end
        end
      end
    end
    if (ctrl_value != CTRL_RESET) begin
      ctrl_value = CTRL_RESET;
      write_register(CTRL_ADDRESS, ctrl_value);
      repeat (CTRL_LAG) @(negedge core_clk);
    end
    check_registers("register cuts");
    $display("register cuts: %0d accesses, resets of 1 to 3 cycles from cycle %0d to %0d of each, %0d misses",
             cases, CUT_FIRST_START, CUT_LAST_START, cut_misses);
    $display("register cuts: %0d before the address handshake, %0d before the response, %0d after it, %0d accesses presented after the reset",
             cut_outcomes[0], cut_outcomes[1], cut_outcomes[2], cut_outcomes[3]);
    foreach (cut_outcomes[outcome]) begin
      if (cut_outcomes[outcome] == 0) fail("register cuts: a point of the transaction never met the reset");
    end
    if (cut_misses > 0) fail($sformatf("%0d misses in %0d accesses cut by a register reset", cut_misses, cases));
  endtask

  // Elements of every tag kind at random lengths, so that each tag length
  // meets each offset of the parse window
  function automatic snappy_chunk tag_mix_chunk(int elements);
    snappy_chunk chunk;
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(80);
    for (int index = 0; index < elements; index++) begin
      case ($urandom_range(6, 0))
        0: chunk.literal($urandom_range(8, 1), 0);
        1: chunk.literal($urandom_range(8, 1), 1);
        2: chunk.literal($urandom_range(8, 1), 2);
        3: chunk.literal($urandom_range(8, 1), 3);
        4: chunk.literal($urandom_range(8, 1), 4);
        5: chunk.copy($urandom_range(80, 1), $urandom_range(11, 4), 1);
        default: chunk.copy($urandom_range(80, 1), $urandom_range(12, 1), $urandom_range(1, 0) ? 4 : 2);
      endcase
    end
    return chunk;
  endfunction

  task automatic test_engines();
    framing_packet packet;
    snappy_chunk chunk;
    longint start_beats [8];
    longint total;
    longint start_chunks;

    // Eight chunks of little input and long output keep every engine busy
    // at once while the egress takes a beat every other cycle. The last
    // one, on engine 7, ends in a staging overrun on a copy.
    set_staging(1'b1);
    packet = new();
    for (int index = 0; index < 7; index++) begin
      chunk = offset_run(3 + 5 * index, 16384);
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    chunk = slow_tail_chunk();
    chunk.staging = 1'b1;
    packet.data_chunk(chunk);
    if (chunk.result_status() != STATUS_OVERRUN) fail("engines: slow tail chunk does not overrun");
    start_chunks = chunks_total;
    send_packet(packet);
    ready_mode = 1;
    ready_percent = 50;

    // With all eight busy, each engine gets an eighth of the egress
    while (!(egress.in_progress(0) && egress.in_progress(1) && egress.in_progress(2) && egress.in_progress(3) &&
             egress.in_progress(4) && egress.in_progress(5) && egress.in_progress(6) && egress.in_progress(7))) begin
      @(negedge core_clk);
      if (chunks_total != start_chunks) fail("engines: a chunk ended before all eight engines had started");
    end
    start_beats = engine_beats;
    while (chunks_total == start_chunks) @(negedge core_clk);
    total = 0;
    for (int engine = 0; engine < 8; engine++) total += engine_beats[engine] - start_beats[engine];
    for (int engine = 0; engine < 8; engine++) begin
      real share;
      share = real'(engine_beats[engine] - start_beats[engine]) / real'(total);
      $display("engines: tid %0d took %0d of %0d beats (%0.4f) with all eight busy", engine, engine_beats[engine] - start_beats[engine], total, share);
      if (share < 0.1125 || share > 0.1375) begin
        fail($sformatf("engines: tid %0d took %0.4f of the egress with all eight engines busy, not an eighth", engine, share));
      end
    end
    wait_done("eight engines busy");
    ready_mode = 0;

    // Every tag kind at every window offset on each engine
    packet = new();
    for (int index = 0; index < 16; index++) begin
      chunk = tag_mix_chunk(400);
      chunk.finish();
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    send_packet(packet);
    wait_done("tag kinds on every engine");

    // A literal whose three length bytes give a length above the window
    // (bit 19 set) fails at every window offset on every engine. Each round
    // keeps all eight engines busy, so chunk e goes to engine e.
    for (int round = 0; round < PARSE_WIDTH; round++) begin
      packet = new();
      for (int engine = 0; engine < 8; engine++) begin
        int target;
        int base;
        int pad;
        chunk = new(TYPE_COMPRESSED);
        chunk.literal(16);
        for (int index = 0; index < 32; index++) chunk.copy(16, 64, 2);
        target = (round + engine) % PARSE_WIDTH;
        base = 2 + chunk.body.size() + 1;
        pad = ((target - base) % PARSE_WIDTH + PARSE_WIDTH) % PARSE_WIDTH;
        chunk.literal((pad == 0) ? PARSE_WIDTH : pad);
        chunk.mark_error(STATUS_FORMAT);
        base = chunk.body.size();
        chunk.raw('{8'hF8, 8'h09, 8'h00, 8'h08});
        for (int filler = 0; filler < 12; filler++) chunk.raw('{8'h10});
        chunk.finish(chunk.produced.size() + 100);
        if (chunk.preamble_length != 2 || (base + 2) % PARSE_WIDTH != target) fail("engines: long literal chunk misaligned");
        chunk.staging = 1'b1;
        packet.data_chunk(chunk);
      end
      send_packet(packet);
      wait_done("literal lengths above the window");
    end

    // Uncompressed payloads of every length from 1 byte to 2 beats
    packet = new();
    for (int length = 1; length <= 2 * BEAT_BYTES; length++) begin
      chunk = random_uncompressed(length);
      chunk.staging = 1'b1;
      packet.data_chunk(chunk);
    end
    send_packet(packet);
    wait_done("every payload length");
    check_registers("engines");
  endtask

  // Literal tag at payload offset `lane` modulo PARSE_WIDTH, with `extra`
  // length bytes and one high length bit set, so the literal runs past the
  // payload end
  function automatic snappy_chunk length_probe(int lane, int extra, int length_bit);
    snappy_chunk chunk;
    byte_queue_t tag;
    longint length_minus_one;
    int pad;
    chunk = new(TYPE_COMPRESSED);

    // The preamble byte and the short literal's tag come first
    pad = ((lane - 2) % PARSE_WIDTH + PARSE_WIDTH) % PARSE_WIDTH;
    chunk.literal((pad == 0) ? PARSE_WIDTH : pad);
    length_minus_one = 64'h9 | (64'h1 << length_bit);
    chunk.mark_error(STATUS_FORMAT);
    tag.push_back(byte'((59 + extra) << 2));
    for (int index = 0; index < extra; index++) tag.push_back(byte'(length_minus_one >> (8 * index)));
    chunk.raw(tag);
    for (int filler = 0; filler < 12; filler++) chunk.raw('{8'h10});
    chunk.finish(chunk.produced.size() + 100);
    return chunk;
  endfunction

  // Each engine in turn is the only one enabled, so every case below
  // reaches every engine
  task automatic test_single_engine();
    framing_packet packet;
    snappy_chunk chunk;
    set_staging(1'b0);
    for (int engine = 0; engine < 8; engine++) begin
      ctrl_value = {16'h0, 8'(1 << engine), 8'h01};
      write_register(CTRL_ADDRESS, ctrl_value);
      repeat (CTRL_LAG) @(negedge core_clk);
      engine_mask = 8'(1 << engine);

      // Chunk history after a chunk that wrote the same addresses
      packet = new();
      for (int length = 1; length < PARSE_WIDTH; length++) begin
        chunk = new(TYPE_COMPRESSED);
        chunk.literal(PARSE_WIDTH + 1 - length);
        chunk.finish();
        chunk.staging = 1'b0;
        packet.data_chunk(chunk);
        chunk = new(TYPE_COMPRESSED);
        chunk.literal(length);
        chunk.copy(length, 2 * PARSE_WIDTH);
        chunk.finish();
        chunk.staging = 1'b0;
        packet.data_chunk(chunk);
      end
      send_packet(packet);

      // Long literal lengths at every window offset. The 4-byte field has
      // each bit of its top byte set in turn, the 3-byte field one bit of
      // its top byte, a different one per offset and engine.
      packet = new();
      for (int lane = 0; lane < PARSE_WIDTH; lane++) begin
        for (int length_bit = 23; length_bit < 32; length_bit++) begin
          int probe_bit;
          probe_bit = (length_bit == 23) ? 16 + (lane + engine) % 8 : length_bit;
          chunk = length_probe(lane, (length_bit == 23) ? 3 : 4, probe_bit);
          if (chunk.preamble_length != 1 || chunk.element_input_end[0] % PARSE_WIDTH != lane) begin
            fail($sformatf("single engine: length probe for lane %0d misaligned", lane));
          end
          chunk.staging = 1'b0;
          packet.data_chunk(chunk);
        end
      end
      send_packet(packet);
      wait_done($sformatf("engine %0d alone", engine));
    end
    ctrl_value = CTRL_RESET;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);
    engine_mask = 8'hFF;
    check_registers("single engine");
  endtask

  // ------------------------------------------------------------------------
  // Requests that meet on one register or merge node
  // ------------------------------------------------------------------------

  task automatic test_meet();
    write_meets_update();
    reset_meets_count();
    merge_meets();
  endtask

  // Holds a one-beat chunk with a CRC error at the egress
  task automatic hold_error_beat();
    framing_packet packet;
    snappy_chunk chunk;
    longint start;
    ready_mode = 3;
    packet = new();
    chunk = random_compressed($urandom_range(64, 1));
    chunk.corrupt_crc();
    chunk.staging = staging_enabled();
    packet.data_chunk(chunk);
    send_packet(packet);
    start = cycle;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)) begin
      @(negedge core_clk);
      if (cycle - start > 2000) fail("no last beat held at the egress");
    end
  endtask

  // One ingress beat that only a padding chunk fills, held until a cycle
  task automatic hold_padding_beat(longint hold_cycle);
    framing_packet packet;
    packet = new();
    packet.skippable(8'hFE, $urandom_range(56, 0));
    ingress_hold_until = hold_cycle;
    send_packet(packet);
  endtask

  // Writes to registers that the core logic updates, each with an egress
  // last beat and an ingress beat taken in a swept core cycle around the
  // write. The read-only registers ignore the write and take every update,
  // and ERROR keeps its bits under a write of 0 or of 1 with wstrb[0] low.
  task automatic write_meets_update();
    logic [7:0] targets [8];
    logic [31:0] data [8];
    logic [3:0] strobes [8];
    logic [1:0] response;
    targets = '{CHUNKS_ADDRESS, BYTES_IN_ADDRESS, BYTES_OUT_ADDRESS, ERRORS_ADDRESS, STATUS_ADDRESS,
                ENGINE_STATUS_ADDRESS, ERROR_ADDRESS, ERROR_ADDRESS};
    data = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h3};
    strobes = '{4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hF, 4'hE};
    write_register(ERROR_ADDRESS, 32'h3);
    chunk_error_seen = 1'b0;
    parse_error_seen = 1'b0;
    foreach (targets[target]) begin
      for (int delay = 1; delay <= 5; delay++) begin
        logic [7:0] address;
        string what;
        int engine;
        if (targets[target] == ERROR_ADDRESS) begin
          write_register(ERROR_ADDRESS, 32'h3);
          chunk_error_seen = 1'b0;
        end
        hold_error_beat();
        engine = m_axis_tid;
        address = targets[target];
        if (address == ENGINE_STATUS_ADDRESS) address = ENGINE_STATUS_ADDRESS + 8'(4 * engine);
        csr_point();
        ready_release_cycle = cycle + delay;
        ready_mode = 4;
        hold_padding_beat(cycle + delay);
        axil_write(address, data[target], strobes[target], response);
        if (response !== OKAY) fail($sformatf("write of %02h at a hardware update: response %b", address, response));
        while (cycle <= ready_release_cycle || ingress_queue.size() > 0) @(negedge core_clk);
        if (egress_last_cycle != ready_release_cycle) fail("write at a hardware update: last beat not taken in its cycle");
        if (ingress_last_cycle != ready_release_cycle) fail("write at a hardware update: ingress beat not taken in its cycle");
        ready_mode = 0;
        repeat (COUNT_LAG + 4) @(negedge core_clk);
        what = $sformatf("write of %02h with the updates %0d cycles after the address", address, delay);
        case (targets[target])
          CHUNKS_ADDRESS:    expect_register(address, chunks_total[31:0], what);
          BYTES_IN_ADDRESS:  expect_register(address, bytes_in_total[31:0], what);
          BYTES_OUT_ADDRESS: expect_register(address, bytes_out_total[31:0], what);
          ERRORS_ADDRESS:    expect_register(address, errors_total[31:0], what);
          STATUS_ADDRESS:    expect_register(address, 32'h0, what);
          ENGINE_STATUS_ADDRESS: expect_register(address, {engine_last_sequence[engine][15:0], 12'h0, egress.last_status[engine], 1'b0}, what);
          default: ;
        endcase
        expect_register(ERROR_ADDRESS, {30'h0, chunk_error_seen, parse_error_seen}, what);
      end
    end
    ingress_hold_until = 0;
    wait_done("writes at hardware updates");
    check_registers("writes at hardware updates");
    $display("meet: writes to CHUNKS, BYTES_IN, BYTES_OUT, ERRORS, STATUS, ENGINE_STATUS and ERROR at 5 update cycles each");
  endtask

  // Core reset with the last counted beats in each cycle around the first
  // reset edge: the reset wins, so every counter reads 0 afterwards. Taken
  // at the end of the cycle in which the pin falls, a last beat is counted
  // at the first reset edge.
  task automatic reset_meets_count();
    for (int offset = -3; offset <= 4; offset++) begin
      int phase;
      longint pin_cycle;
      hold_error_beat();
      phase = (offset + 4) % 2;
      csr_point();
      pin_cycle = cycle + ((phase == 0) ? 6 : 5);
      ready_release_cycle = pin_cycle + offset;
      ready_mode = 4;
      hold_padding_beat(pin_cycle + offset);
      csr_point();
      csr_point();
      core_reset(CORE_RESET_CYCLES, phase);
      if (core_reset_start != pin_cycle) fail("core reset against a count: pin fell in another cycle");
      if (offset < 0 && (egress_last_cycle != ready_release_cycle || ingress_last_cycle != ready_release_cycle)) begin
        fail($sformatf("core reset against a count: beats taken in cycles %0d and %0d, not %0d", egress_last_cycle, ingress_last_cycle, ready_release_cycle));
      end
      ready_mode = 0;
      ingress_hold_until = 0;
      $display("meet: core reset pin low at cycle %0d, last beat offered for cycle %0d", core_reset_start, ready_release_cycle);
      repeat (CTRL_LAG) @(negedge core_clk);
      check_registers($sformatf("core reset with a counted beat %0d cycles from the pin", ready_release_cycle - core_reset_start));
    end
  endtask

  // Engines c and c + 4 alone, each with a chunk, while the egress is held
  // until both wait at their merge node. Then one beat leaves every
  // READY_SPACING cycles, so both engines wait at every grant of the node
  // and take turns, last beats included. The first grants, made while the
  // queues from the node to the egress filled, follow arrival.
  task automatic merge_meets();
    framing_packet packet;
    snappy_chunk first;
    snappy_chunk second;
    int queued;
    int met;
    met = 0;
    for (int column = 0; column < 4; column++) begin
      ctrl_value = {16'h0, 8'((1 << column) | (1 << (column + 4))), 8'h03};
      write_register(CTRL_ADDRESS, ctrl_value);
      repeat (CTRL_LAG) @(negedge core_clk);
      engine_mask = 8'((1 << column) | (1 << (column + 4)));
      queued = 2 * (4 - column) + 2;
      for (int difference = -3; difference <= -2; difference++) begin
        int remaining [8];
        ready_mode = 3;
        packet = new();
        first = random_uncompressed(12 * BEAT_BYTES);
        first.staging = 1'b1;
        packet.data_chunk(first);
        second = random_uncompressed((12 + difference) * BEAT_BYTES - 10);
        second.corrupt_crc();
        second.staging = 1'b1;
        packet.data_chunk(second);
        send_packet(packet);
        egress_record_tid.delete();
        egress_record_last.delete();
        egress_recording = 1'b1;
        repeat (200) @(negedge core_clk);
        ready_mode = 5;
        wait_done($sformatf("merge at column %0d", column));
        egress_recording = 1'b0;
        ready_mode = 0;
        remaining = '{default: 0};
        foreach (egress_record_tid[index]) remaining[egress_record_tid[index]]++;
        if (remaining[column] != 12 || remaining[column + 4] != 12 + difference) begin
          fail($sformatf("merge at column %0d: %0d and %0d beats from engines %0d and %0d", column,
                         remaining[column], remaining[column + 4], column, column + 4));
        end
        foreach (egress_record_tid[index]) begin
          int engine;
          int other;
          engine = egress_record_tid[index];
          other = (engine == column) ? column + 4 : column;
          if (index >= queued && engine == egress_record_tid[index - 1] && remaining[other] > 0) begin
            fail($sformatf("merge at column %0d: engine %0d took grant %0d after its own while engine %0d waited",
                           column, engine, index + 1, other));
          end
          remaining[engine]--;
        end
        if (egress_record_last[egress_record_last.size() - 1] && egress_record_last[egress_record_last.size() - 2]) met++;
        $display("merge at column %0d: %0d and %0d beats, last beats %s", column, 12, 12 + difference,
                 (egress_record_last[egress_record_last.size() - 2]) ? "one after the other" : "apart");
      end
    end
    ctrl_value = CTRL_RESET;
    write_register(CTRL_ADDRESS, ctrl_value);
    repeat (CTRL_LAG) @(negedge core_clk);
    engine_mask = 8'hFF;
    check_registers("merge");
    if (met == 0) fail("merge: the two last beats never met");
    $display("meet: merge nodes with both engines of a column waiting, last beats met in %0d cases", met);
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    int seed;
    int start_cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("cluster_tb: test %s, period %0.4f ns, PARSE_WIDTH %0d", test_name, period_ns, PARSE_WIDTH);
    for (int engine = 0; engine < 8; engine++) engine_last_sequence[engine] = -1;

    // Random inputs before any reset, so the start state is whatever they
    // leave, then both resets at their minimum length
    start_cycles = (test_name == "reset") ? $urandom_range(300, 20) : 4;
    if (test_name == "reset") begin
      core_rst_n = 1'b1;
      csr_rst_n = 1'b1;
    end
    for (int index = 0; index < start_cycles; index++) begin
      @(negedge core_clk);
      s_axis_tvalid = $urandom_range(1, 0);
      s_axis_tdata = {16{$urandom()}};
      s_axis_tkeep = {2{$urandom()}};
      s_axis_tlast = $urandom_range(1, 0);
      m_axis_tready = $urandom_range(1, 0);
      s_axil_awvalid = $urandom_range(1, 0);
      s_axil_wvalid = $urandom_range(1, 0);
      s_axil_arvalid = $urandom_range(1, 0);
      s_axil_awaddr = $urandom();
      s_axil_araddr = $urandom();
      s_axil_wdata = $urandom();
      s_axil_wstrb = $urandom();
      s_axil_bready = $urandom_range(1, 0);
      s_axil_rready = $urandom_range(1, 0);
    end
    {s_axil_awvalid, s_axil_wvalid, s_axil_arvalid, s_axil_bready, s_axil_rready} = '0;
    start_csr_reset(0, CSR_RESET_CYCLES, 1'b0);
    core_reset(CORE_RESET_CYCLES, 0, test_name == "reset");
    wait_background();
    ingress_gaps = $test$plusargs("gaps");

    case (test_name)
      "workload":       test_workload();
      "backpressure":   test_backpressure();
      "back_to_back":   test_back_to_back();
      "streams":        test_streams();
      "errors":         test_errors();
      "registers":      test_registers();
      "staging_switch": test_staging_switch();
      "reset": begin
        test_reset();
        test_register_cut();
      end
      "register_cut":   test_register_cut();
      "engines":        test_engines();
      "single_engine":  test_single_engine();
      "meet":           test_meet();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    wait_done("end of test");
    $display("%s: %0d chunks, %0d beats, %0d bytes checked, %0d ingress bytes, %0d cycles",
             test_name, egress.chunks_done, egress.beats_done, egress.bytes_done, bytes_in_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
