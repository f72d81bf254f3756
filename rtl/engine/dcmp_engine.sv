// ---------------------------------------------------------------------------
// dcmp_engine.sv    Snappy decompression engine partition
// ---------------------------------------------------------------------------

module dcmp_engine #(
  parameter int PARSE_WIDTH = 8
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          in_valid,
  input  logic          in_desc,
  input  logic          in_abort,
  input  logic [511:0]  in_data,
  output logic          in_credit,
  output logic          in_free,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic [63:0]   out_keep,
  output logic          out_last,
  output logic [18:0]   out_user,

  input  logic          cfg_enable,
  output logic          sts_busy,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int W         = PARSE_WIDTH;
  localparam int LANE_BITS = $clog2(W);

  // ---------------------------------------------------------------------------
  // Engine reset
  // ---------------------------------------------------------------------------
  logic rst_n;

  reset_pipe #(
    .STAGES (2)
  ) u_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (rst_n)
  );

  // ---------------------------------------------------------------------------
  // Parse and window halves
  // ---------------------------------------------------------------------------
  logic                  ch_valid;
  logic [15:0]           ch_seq;
  logic [31:0]           ch_crc;
  logic                  stg_valid;
  logic [11:0]           stg_line;
  logic [511:0]          stg_data;
  logic                  rb_valid;
  logic [11:0]           rb_line;
  logic                  rb_ready;
  logic                  rb_data_valid;
  logic [255:0]          rb_data;
  logic                  sl_valid;
  logic                  sl_ready;
  logic [15:0]           sl_dst;
  logic [LANE_BITS:0]    sl_count;
  logic [8*W-1:0]        sl_literal;
  logic                  sl_copy;
  logic [LANE_BITS-1:0]  sl_copy_lane;
  logic [15:0]           sl_copy_base;
  logic [3:0]            sl_copy_phase;
  logic [16:0]           sl_copy_distance;
  logic                  sl_last;
  logic [2:0]            sl_status;
  logic                  chunk_done;

  dcmp_parse #(
    .PARSE_WIDTH (W)
  ) u_parse (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_desc          (in_desc),
    .in_abort         (in_abort),
    .in_data          (in_data),
    .cfg_enable       (cfg_enable),
    .in_credit        (in_credit),
    .in_free          (in_free),
    .sts_busy         (sts_busy),
    .ch_valid         (ch_valid),
    .ch_seq           (ch_seq),
    .ch_crc           (ch_crc),
    .stg_valid        (stg_valid),
    .stg_line         (stg_line),
    .stg_data         (stg_data),
    .rb_valid         (rb_valid),
    .rb_line          (rb_line),
    .rb_ready         (rb_ready),
    .rb_data_valid    (rb_data_valid),
    .rb_data          (rb_data),
    .sl_valid         (sl_valid),
    .sl_ready         (sl_ready),
    .sl_dst           (sl_dst),
    .sl_count         (sl_count),
    .sl_literal       (sl_literal),
    .sl_copy          (sl_copy),
    .sl_copy_lane     (sl_copy_lane),
    .sl_copy_base     (sl_copy_base),
    .sl_copy_phase    (sl_copy_phase),
    .sl_copy_distance (sl_copy_distance),
    .sl_last          (sl_last),
    .sl_status        (sl_status),
    .chunk_done       (chunk_done)
  );

  dcmp_window #(
    .PARSE_WIDTH (W)
  ) u_window (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ch_valid         (ch_valid),
    .ch_seq           (ch_seq),
    .ch_crc           (ch_crc),
    .stg_valid        (stg_valid),
    .stg_line         (stg_line),
    .stg_data         (stg_data),
    .rb_valid         (rb_valid),
    .rb_line          (rb_line),
    .rb_ready         (rb_ready),
    .rb_data_valid    (rb_data_valid),
    .rb_data          (rb_data),
    .sl_valid         (sl_valid),
    .sl_ready         (sl_ready),
    .sl_dst           (sl_dst),
    .sl_count         (sl_count),
    .sl_literal       (sl_literal),
    .sl_copy          (sl_copy),
    .sl_copy_lane     (sl_copy_lane),
    .sl_copy_base     (sl_copy_base),
    .sl_copy_phase    (sl_copy_phase),
    .sl_copy_distance (sl_copy_distance),
    .sl_last          (sl_last),
    .sl_status        (sl_status),
    .chunk_done       (chunk_done),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_last         (out_last),
    .out_user         (out_user)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
