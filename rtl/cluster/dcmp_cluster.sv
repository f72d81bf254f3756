// ---------------------------------------------------------------------------
// dcmp_cluster.sv    Eight-engine Snappy decompression cluster
// ---------------------------------------------------------------------------

module dcmp_cluster (
  input  logic         core_clk,
  input  logic         csr_clk,
  input  logic         core_rst_n,
  input  logic         csr_rst_n,

  // Ingress stream
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Egress stream
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [2:0]   m_axis_tid,
  output logic [18:0]  m_axis_tuser,

  // Register port
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Scan
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic csr_reset_n;

  reset_pipe #(
    .STAGES (2)
  ) u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_pipe #(
    .STAGES (2)
  ) u_csr_reset (
    .clk         (csr_clk),
    .reset_in_n  (csr_rst_n),
    .reset_out_n (csr_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        control_enable;
  logic        control_staging;
  logic [7:0]  control_engine_enable;
  logic [1:0]  error_clear;
  logic        enable;
  logic        staging;
  logic [7:0]  engine_enable;
  logic [8:0]  status;
  logic [1:0]  error;
  logic [31:0] chunks;
  logic [31:0] bytes_in;
  logic [31:0] bytes_out;
  logic [31:0] errors;
  logic [19:0] engine_status [8];

  csr_slave u_csr_slave (
    .clk                   (csr_clk),
    .rst_n                 (csr_reset_n),
    .port_rst_n            (csr_rst_n),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .control_enable        (control_enable),
    .control_staging       (control_staging),
    .control_engine_enable (control_engine_enable),
    .error_clear           (error_clear),
    .status                (status),
    .error                 (error),
    .chunks                (chunks),
    .bytes_in              (bytes_in),
    .bytes_out             (bytes_out),
    .errors                (errors),
    .engine_status         (engine_status)
  );

  // ---------------------------------------------------------------------------
  // Ingress and parser
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic [6:0]   head_count;
  logic         head_last;
  logic         next_valid;
  logic [6:0]   next_count;
  logic         next_last;
  localparam int WINDOW_COPIES = 16;

  logic [1:0]   window_select [WINDOW_COPIES];
  logic [511:0] window_low;
  logic [511:0] window_high;
  logic         head_pop;
  logic         head_pop_pair;
  logic         accepted;
  logic [6:0]   accepted_count;

  ingress_stage #(
    .COPIES (WINDOW_COPIES)
  ) u_ingress_stage (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_rst_n),
    .enable         (enable),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .pop            (head_pop),
    .pop_pair       (head_pop_pair),
    .head_valid     (head_valid),
    .head_count     (head_count),
    .head_last      (head_last),
    .next_valid     (next_valid),
    .next_count     (next_count),
    .next_last      (next_last),
    .window_select  (window_select),
    .window_low     (window_low),
    .window_high    (window_high),
    .accepted       (accepted),
    .accepted_count (accepted_count)
  );

  logic         engine_found;
  logic [2:0]   engine_choice;
  logic [7:0]   credit_ready;
  logic         descriptor_sent;
  logic         beat_sent;
  logic [2:0]   current_engine;
  logic         stage_valid;
  logic         stage_descriptor;
  logic         stage_abort;
  logic [2:0]   stage_engine;
  logic [3:0]   stage_shift [WINDOW_COPIES];
  logic [6:0]   stage_count;
  logic [631:0] stage_data;
  logic         parse_error;
  logic         parser_busy;

  chunk_parser #(
    .COPIES (WINDOW_COPIES)
  ) u_chunk_parser (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .enable           (enable),
    .staging          (staging),
    .head_valid       (head_valid),
    .head_count       (head_count),
    .head_last        (head_last),
    .next_valid       (next_valid),
    .next_count       (next_count),
    .next_last        (next_last),
    .window_low       (window_low),
    .window_high      (window_high),
    .window_select    (window_select),
    .pop              (head_pop),
    .pop_pair         (head_pop_pair),
    .engine_found     (engine_found),
    .engine_choice    (engine_choice),
    .credit_ready     (credit_ready),
    .descriptor_sent  (descriptor_sent),
    .beat_sent        (beat_sent),
    .current_engine   (current_engine),
    .stage_valid      (stage_valid),
    .stage_descriptor (stage_descriptor),
    .stage_abort      (stage_abort),
    .stage_engine     (stage_engine),
    .stage_shift      (stage_shift),
    .stage_count      (stage_count),
    .stage_data       (stage_data),
    .parse_error      (parse_error),
    .busy             (parser_busy)
  );

  logic [7:0] return_credit [5];
  logic [7:0] return_free [5];

  credit_tracker u_credit_tracker (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .engine_enable   (engine_enable),
    .credit_pulse    (return_credit[0]),
    .free_pulse      (return_free[0]),
    .descriptor_sent (descriptor_sent),
    .beat_sent       (beat_sent),
    .current_engine  (current_engine),
    .engine_found    (engine_found),
    .engine_choice   (engine_choice),
    .credit_ready    (credit_ready)
  );

  logic         bus_valid [5];
  logic         bus_descriptor [5];
  logic         bus_abort [5];
  logic [2:0]   bus_engine [5];
  logic [511:0] bus_data [5];

  payload_aligner #(
    .COPIES (WINDOW_COPIES)
  ) u_payload_aligner (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .stage_valid      (stage_valid),
    .stage_descriptor (stage_descriptor),
    .stage_abort      (stage_abort),
    .stage_engine     (stage_engine),
    .stage_shift      (stage_shift),
    .stage_count      (stage_count),
    .stage_data       (stage_data),
    .bus_valid        (bus_valid[0]),
    .bus_descriptor   (bus_descriptor[0]),
    .bus_abort        (bus_abort[0]),
    .bus_engine       (bus_engine[0]),
    .bus_data         (bus_data[0])
  );

  // ---------------------------------------------------------------------------
  // Distribution bus, one register per column
  // ---------------------------------------------------------------------------

  logic [7:0]   engine_in_valid;
  logic         engine_in_descriptor [4];
  logic         engine_in_abort [4];
  logic [511:0] engine_in_data [4];
  logic [7:0]   engine_in_credit;
  logic [7:0]   engine_in_free;

  assign return_credit[4] = '0;
  assign return_free[4]   = '0;

  logic [4:0] engine_reset_n;

  assign engine_reset_n[0] = core_reset_n;

  for (genvar c = 0; c < 4; c++) begin : g_column
    distribution_column #(
      .COLUMN (c)
    ) u_distribution_column (
      .clk                  (core_clk),
      .rst_n                (core_reset_n),
      .west_reset_n         (engine_reset_n[c]),
      .east_reset_n         (engine_reset_n[c+1]),
      .west_valid           (bus_valid[c]),
      .west_descriptor      (bus_descriptor[c]),
      .west_abort           (bus_abort[c]),
      .west_engine          (bus_engine[c]),
      .west_data            (bus_data[c]),
      .east_valid           (bus_valid[c+1]),
      .east_descriptor      (bus_descriptor[c+1]),
      .east_abort           (bus_abort[c+1]),
      .east_engine          (bus_engine[c+1]),
      .east_data            (bus_data[c+1]),
      .east_credit          (return_credit[c+1]),
      .east_free            (return_free[c+1]),
      .west_credit          (return_credit[c]),
      .west_free            (return_free[c]),
      .engine_in_valid      ({engine_in_valid[c+4], engine_in_valid[c]}),
      .engine_in_descriptor (engine_in_descriptor[c]),
      .engine_in_abort      (engine_in_abort[c]),
      .engine_in_data       (engine_in_data[c]),
      .engine_in_credit     ({engine_in_credit[c+4], engine_in_credit[c]}),
      .engine_in_free       ({engine_in_free[c+4], engine_in_free[c]})
    );
  end

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  logic [7:0]   engine_out_valid;
  logic [7:0]   engine_out_ready;
  logic [511:0] engine_out_data [8];
  logic [63:0]  engine_out_keep [8];
  logic [7:0]   engine_out_last;
  logic [18:0]  engine_out_user [8];
  logic [7:0]   engine_busy;
  logic [7:0]   engine_scan_out [8];

  // Top chains are stitched after placement; engine chains pass straight out
  assign scan_out[3:0] = '0;

  for (genvar engine = 0; engine < 8; engine++) begin : g_scan_out
    assign scan_out[4 + 8 * engine +: 8] = engine_scan_out[engine];
  end

  dcmp_engine u_engine_0 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[1]),
    .in_valid   (engine_in_valid[0]),
    .in_desc    (engine_in_descriptor[0]),
    .in_abort   (engine_in_abort[0]),
    .in_data    (engine_in_data[0]),
    .in_credit  (engine_in_credit[0]),
    .in_free    (engine_in_free[0]),
    .out_valid  (engine_out_valid[0]),
    .out_ready  (engine_out_ready[0]),
    .out_data   (engine_out_data[0]),
    .out_keep   (engine_out_keep[0]),
    .out_last   (engine_out_last[0]),
    .out_user   (engine_out_user[0]),
    .cfg_enable (engine_enable[0]),
    .sts_busy   (engine_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:4]),
    .scan_out   (engine_scan_out[0])
  );

  dcmp_engine u_engine_1 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[2]),
    .in_valid   (engine_in_valid[1]),
    .in_desc    (engine_in_descriptor[1]),
    .in_abort   (engine_in_abort[1]),
    .in_data    (engine_in_data[1]),
    .in_credit  (engine_in_credit[1]),
    .in_free    (engine_in_free[1]),
    .out_valid  (engine_out_valid[1]),
    .out_ready  (engine_out_ready[1]),
    .out_data   (engine_out_data[1]),
    .out_keep   (engine_out_keep[1]),
    .out_last   (engine_out_last[1]),
    .out_user   (engine_out_user[1]),
    .cfg_enable (engine_enable[1]),
    .sts_busy   (engine_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:12]),
    .scan_out   (engine_scan_out[1])
  );

  dcmp_engine u_engine_2 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[3]),
    .in_valid   (engine_in_valid[2]),
    .in_desc    (engine_in_descriptor[2]),
    .in_abort   (engine_in_abort[2]),
    .in_data    (engine_in_data[2]),
    .in_credit  (engine_in_credit[2]),
    .in_free    (engine_in_free[2]),
    .out_valid  (engine_out_valid[2]),
    .out_ready  (engine_out_ready[2]),
    .out_data   (engine_out_data[2]),
    .out_keep   (engine_out_keep[2]),
    .out_last   (engine_out_last[2]),
    .out_user   (engine_out_user[2]),
    .cfg_enable (engine_enable[2]),
    .sts_busy   (engine_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:20]),
    .scan_out   (engine_scan_out[2])
  );

  dcmp_engine u_engine_3 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[4]),
    .in_valid   (engine_in_valid[3]),
    .in_desc    (engine_in_descriptor[3]),
    .in_abort   (engine_in_abort[3]),
    .in_data    (engine_in_data[3]),
    .in_credit  (engine_in_credit[3]),
    .in_free    (engine_in_free[3]),
    .out_valid  (engine_out_valid[3]),
    .out_ready  (engine_out_ready[3]),
    .out_data   (engine_out_data[3]),
    .out_keep   (engine_out_keep[3]),
    .out_last   (engine_out_last[3]),
    .out_user   (engine_out_user[3]),
    .cfg_enable (engine_enable[3]),
    .sts_busy   (engine_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:28]),
    .scan_out   (engine_scan_out[3])
  );

  dcmp_engine u_engine_4 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[1]),
    .in_valid   (engine_in_valid[4]),
    .in_desc    (engine_in_descriptor[0]),
    .in_abort   (engine_in_abort[0]),
    .in_data    (engine_in_data[0]),
    .in_credit  (engine_in_credit[4]),
    .in_free    (engine_in_free[4]),
    .out_valid  (engine_out_valid[4]),
    .out_ready  (engine_out_ready[4]),
    .out_data   (engine_out_data[4]),
    .out_keep   (engine_out_keep[4]),
    .out_last   (engine_out_last[4]),
    .out_user   (engine_out_user[4]),
    .cfg_enable (engine_enable[4]),
    .sts_busy   (engine_busy[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[43:36]),
    .scan_out   (engine_scan_out[4])
  );

  dcmp_engine u_engine_5 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[2]),
    .in_valid   (engine_in_valid[5]),
    .in_desc    (engine_in_descriptor[1]),
    .in_abort   (engine_in_abort[1]),
    .in_data    (engine_in_data[1]),
    .in_credit  (engine_in_credit[5]),
    .in_free    (engine_in_free[5]),
    .out_valid  (engine_out_valid[5]),
    .out_ready  (engine_out_ready[5]),
    .out_data   (engine_out_data[5]),
    .out_keep   (engine_out_keep[5]),
    .out_last   (engine_out_last[5]),
    .out_user   (engine_out_user[5]),
    .cfg_enable (engine_enable[5]),
    .sts_busy   (engine_busy[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[51:44]),
    .scan_out   (engine_scan_out[5])
  );

  dcmp_engine u_engine_6 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[3]),
    .in_valid   (engine_in_valid[6]),
    .in_desc    (engine_in_descriptor[2]),
    .in_abort   (engine_in_abort[2]),
    .in_data    (engine_in_data[2]),
    .in_credit  (engine_in_credit[6]),
    .in_free    (engine_in_free[6]),
    .out_valid  (engine_out_valid[6]),
    .out_ready  (engine_out_ready[6]),
    .out_data   (engine_out_data[6]),
    .out_keep   (engine_out_keep[6]),
    .out_last   (engine_out_last[6]),
    .out_user   (engine_out_user[6]),
    .cfg_enable (engine_enable[6]),
    .sts_busy   (engine_busy[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[59:52]),
    .scan_out   (engine_scan_out[6])
  );

  dcmp_engine u_engine_7 (
    .core_clk   (core_clk),
    .core_rst_n (engine_reset_n[4]),
    .in_valid   (engine_in_valid[7]),
    .in_desc    (engine_in_descriptor[3]),
    .in_abort   (engine_in_abort[3]),
    .in_data    (engine_in_data[3]),
    .in_credit  (engine_in_credit[7]),
    .in_free    (engine_in_free[7]),
    .out_valid  (engine_out_valid[7]),
    .out_ready  (engine_out_ready[7]),
    .out_data   (engine_out_data[7]),
    .out_keep   (engine_out_keep[7]),
    .out_last   (engine_out_last[7]),
    .out_user   (engine_out_user[7]),
    .cfg_enable (engine_enable[7]),
    .sts_busy   (engine_busy[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[67:60]),
    .scan_out   (engine_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Egress merge, one node per column
  // ---------------------------------------------------------------------------

  logic         node_valid [5];
  logic [598:0] node_beat [5];
  logic         node_ready [5];

  assign node_valid[0] = 1'b0;
  assign node_beat[0]  = '0;

  for (genvar c = 0; c < 4; c++) begin : g_merge
    merge_node #(
      .COLUMN (c)
    ) u_merge_node (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .west_valid (node_valid[c]),
      .west_beat  (node_beat[c]),
      .west_ready (node_ready[c]),
      .low_valid  (engine_out_valid[c]),
      .low_data   (engine_out_data[c]),
      .low_keep   (engine_out_keep[c]),
      .low_last   (engine_out_last[c]),
      .low_user   (engine_out_user[c]),
      .low_ready  (engine_out_ready[c]),
      .high_valid (engine_out_valid[c+4]),
      .high_data  (engine_out_data[c+4]),
      .high_keep  (engine_out_keep[c+4]),
      .high_last  (engine_out_last[c+4]),
      .high_user  (engine_out_user[c+4]),
      .high_ready (engine_out_ready[c+4]),
      .east_valid (node_valid[c+1]),
      .east_beat  (node_beat[c+1]),
      .east_ready (node_ready[c+1])
    );
  end

  // ---------------------------------------------------------------------------
  // Egress stage and counters
  // ---------------------------------------------------------------------------

  logic        departed;
  logic [6:0]  departed_count;
  logic        departed_last;
  logic [2:0]  departed_status;
  logic [2:0]  departed_engine;
  logic [15:0] departed_sequence;

  egress_stage u_egress_stage (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .port_rst_n        (core_rst_n),
    .west_valid        (node_valid[4]),
    .west_beat         (node_beat[4]),
    .west_ready        (node_ready[4]),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tid        (m_axis_tid),
    .m_axis_tuser      (m_axis_tuser),
    .departed          (departed),
    .departed_count    (departed_count),
    .departed_last     (departed_last),
    .departed_status   (departed_status),
    .departed_engine   (departed_engine),
    .departed_sequence (departed_sequence)
  );

  cluster_counters u_cluster_counters (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .control_enable        (control_enable),
    .control_staging       (control_staging),
    .control_engine_enable (control_engine_enable),
    .error_clear           (error_clear),
    .enable                (enable),
    .staging               (staging),
    .engine_enable         (engine_enable),
    .accepted              (accepted),
    .accepted_count        (accepted_count),
    .parse_error           (parse_error),
    .departed              (departed),
    .departed_count        (departed_count),
    .departed_last         (departed_last),
    .departed_status       (departed_status),
    .departed_engine       (departed_engine),
    .departed_sequence     (departed_sequence),
    .engine_busy           (engine_busy),
    .parser_busy           (parser_busy),
    .status                (status),
    .error                 (error),
    .chunks                (chunks),
    .bytes_in              (bytes_in),
    .bytes_out             (bytes_out),
    .errors                (errors),
    .engine_status         (engine_status)
  );

endmodule
