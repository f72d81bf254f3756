// ---------------------------------------------------------------------------
// dcmp_window.sv    Engine history window, copy path and output packer
// ---------------------------------------------------------------------------

module dcmp_window #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ch_valid,
  input  logic [15:0]               ch_seq,
  input  logic [31:0]               ch_crc,

  input  logic                      stg_valid,
  input  logic [11:0]               stg_line,
  input  logic [511:0]              stg_data,

  input  logic                      rb_valid,
  input  logic [11:0]               rb_line,
  output logic                      rb_ready,
  output logic                      rb_data_valid,
  output logic [255:0]              rb_data,

  input  logic                      sl_valid,
  output logic                      sl_ready,
  input  logic [15:0]               sl_dst,
  input  logic [LANE_BITS:0]        sl_count,
  input  logic [8*PARSE_WIDTH-1:0]  sl_literal,
  input  logic                      sl_copy,
  input  logic [LANE_BITS-1:0]      sl_copy_lane,
  input  logic [15:0]               sl_copy_base,
  input  logic [3:0]                sl_copy_phase,
  input  logic [16:0]               sl_copy_distance,
  input  logic                      sl_last,
  input  logic [2:0]                sl_status,
  output logic                      chunk_done,

  output logic                      out_valid,
  input  logic                      out_ready,
  output logic [511:0]              out_data,
  output logic [63:0]               out_keep,
  output logic                      out_last,
  output logic [18:0]               out_user
);

  localparam int W          = PARSE_WIDTH;
  localparam int SLICE_BITS = 16 + (LANE_BITS + 1) + 8*W + 1 + LANE_BITS + 16 + 4 + 17 + 1 + 3;

  // ---------------------------------------------------------------------------
  // Slice input
  // ---------------------------------------------------------------------------
  logic                   slice_valid;
  logic [SLICE_BITS-1:0]  slice_fields;
  logic                   slice_accept;
  logic [15:0]            slice_dst;
  logic [LANE_BITS:0]     slice_count;
  logic [8*W-1:0]         slice_literal;
  logic                   slice_copy;
  logic [LANE_BITS-1:0]   slice_copy_lane;
  logic [15:0]            slice_copy_base;
  logic [3:0]             slice_copy_phase;
  logic [16:0]            slice_copy_distance;
  logic                   slice_last;
  logic [2:0]             slice_status;

  window_slice_skid #(
    .PARSE_WIDTH (W)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .sl_valid    (sl_valid),
    .sl_ready    (sl_ready),
    .sl_fields   ({sl_dst, sl_count, sl_literal, sl_copy, sl_copy_lane, sl_copy_base, sl_copy_phase, sl_copy_distance, sl_last, sl_status}),
    .head_valid  (slice_valid),
    .head_fields (slice_fields),
    .head_accept (slice_accept)
  );

  assign {slice_dst, slice_count, slice_literal, slice_copy, slice_copy_lane, slice_copy_base, slice_copy_phase, slice_copy_distance, slice_last, slice_status} = slice_fields;

  // ---------------------------------------------------------------------------
  // Acceptance: dependency tracker and bank arbiter
  // ---------------------------------------------------------------------------
  logic                 throttle_ok;
  logic                 read_first;
  logic                 read_second;
  logic [11:0]          source_line;
  logic [15:0]          slot_valid;
  logic [15:0][7:0]     slot_tag;
  logic [15:0]          slot_pending;
  logic [15:0]          write_grant;
  logic [15:0]          slot_load;
  logic [7:0]           load_tag;
  logic [16:0]          landed_end;
  logic                 beat_load;
  logic [1:0]           beat_group;
  logic                 plan_rb;
  logic [11:0]          plan_rb_line;
  logic [15:0]          bank_enable;
  logic [15:0]          bank_write;
  logic [15:0][7:0]     bank_address;
  logic [15:0][127:0]   bank_write_data;
  logic [15:0][127:0]   bank_read_data;
  logic [15:0][127:0]   slot_data;
  logic [127:0]         completed_line;
  logic [127:0]         open_data;
  logic [127:0]         open_next;

  dependency_tracker #(
    .PARSE_WIDTH (W)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (rst_n),
    .chunk_start         (ch_valid),
    .slice_dst           (slice_dst),
    .slice_count         (slice_count),
    .slice_copy          (slice_copy),
    .slice_copy_lane     (slice_copy_lane),
    .slice_copy_base     (slice_copy_base),
    .slice_copy_distance (slice_copy_distance),
    .slice_accept        (slice_accept),
    .throttle_ok         (throttle_ok),
    .read_first          (read_first),
    .read_second         (read_second),
    .source_line         (source_line),
    .slot_load           (slot_load),
    .load_tag            (load_tag),
    .landed_end          (landed_end),
    .write_grant         (write_grant),
    .beat_move           (beat_load),
    .move_group          (beat_group),
    .slot_valid          (slot_valid),
    .slot_tag            (slot_tag),
    .slot_pending        (slot_pending)
  );

  bank_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stg_valid       (stg_valid),
    .stg_line        (stg_line),
    .stg_data        (stg_data),
    .rb_valid        (rb_valid),
    .rb_line         (rb_line),
    .rb_ready        (rb_ready),
    .plan_rb         (plan_rb),
    .plan_rb_line    (plan_rb_line),
    .slice_valid     (slice_valid),
    .slice_copy      (slice_copy),
    .throttle_ok     (throttle_ok),
    .read_first      (read_first),
    .read_second     (read_second),
    .source_line     (source_line),
    .slice_accept    (slice_accept),
    .slot_pending    (slot_pending),
    .slot_tag        (slot_tag),
    .slot_data       (slot_data),
    .write_grant     (write_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  // ---------------------------------------------------------------------------
  // Window banks
  // ---------------------------------------------------------------------------
  // Line i is in bank i mod 16 at word i / 16
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    window_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Copy path
  // ---------------------------------------------------------------------------
  logic                          merged_valid;
  logic                          merged_fresh;
  logic [8*W-1:0]                merged_data;
  logic [15:0]                   merged_dst;
  logic [LANE_BITS:0]            merged_count;
  logic [W:0]                    merged_count_select;
  logic                          merged_last;
  logic [2:0]                    merged_status;
  logic                          rotate_valid;
  logic [15:0][7:0]              rotate_source;
  logic [W-1:0]                  rotate_forward;
  logic [W-1:0][LANE_BITS-1:0]   rotate_forward_position;
  logic [W-1:0]                  rotate_copy;
  logic [W-1:0]                  rotate_literal_lane;
  logic [W-1:0][3:0]             rotate_index;
  logic [W-1:0][7:0]             rotate_literal;
  logic [15:0]                   rotate_dst;
  logic [LANE_BITS:0]            rotate_count;
  logic                          rotate_last;
  logic [2:0]                    rotate_status;

  copy_read #(
    .PARSE_WIDTH (W)
  ) u_copy_read (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .slice_accept            (slice_accept),
    .slice_dst               (slice_dst),
    .slice_count             (slice_count),
    .slice_literal           (slice_literal),
    .slice_copy              (slice_copy),
    .slice_copy_lane         (slice_copy_lane),
    .slice_copy_base         (slice_copy_base),
    .slice_copy_phase        (slice_copy_phase),
    .slice_copy_distance     (slice_copy_distance),
    .slice_last              (slice_last),
    .slice_status            (slice_status),
    .merged_fresh            (merged_fresh),
    .merged_dst              (merged_dst),
    .merged_count            (merged_count),
    .merged_data             (merged_data),
    .bank_read_data          (bank_read_data),
    .slot_valid              (slot_valid),
    .slot_tag                (slot_tag),
    .slot_data               (slot_data),
    .open_data               (open_data),
    .landed_end              (landed_end),
    .plan_rb                 (plan_rb),
    .plan_rb_line            (plan_rb_line),
    .rb_data_valid           (rb_data_valid),
    .rb_data                 (rb_data),
    .rotate_valid            (rotate_valid),
    .rotate_source           (rotate_source),
    .rotate_forward          (rotate_forward),
    .rotate_forward_position (rotate_forward_position),
    .rotate_copy             (rotate_copy),
    .rotate_literal_lane     (rotate_literal_lane),
    .rotate_index            (rotate_index),
    .rotate_literal          (rotate_literal),
    .rotate_dst              (rotate_dst),
    .rotate_count            (rotate_count),
    .rotate_last             (rotate_last),
    .rotate_status           (rotate_status)
  );

  copy_rotate #(
    .PARSE_WIDTH (W)
  ) u_copy_rotate (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .chunk_start             (ch_valid),
    .rotate_valid            (rotate_valid),
    .rotate_source           (rotate_source),
    .rotate_forward          (rotate_forward),
    .rotate_forward_position (rotate_forward_position),
    .rotate_copy             (rotate_copy),
    .rotate_literal_lane     (rotate_literal_lane),
    .rotate_index            (rotate_index),
    .rotate_literal          (rotate_literal),
    .rotate_dst              (rotate_dst),
    .rotate_count            (rotate_count),
    .rotate_last             (rotate_last),
    .rotate_status           (rotate_status),
    .merged_valid            (merged_valid),
    .merged_fresh            (merged_fresh),
    .merged_data             (merged_data),
    .merged_dst              (merged_dst),
    .merged_count            (merged_count),
    .merged_count_select     (merged_count_select),
    .merged_last             (merged_last),
    .merged_status           (merged_status)
  );

  // ---------------------------------------------------------------------------
  // Output lines and beats
  // ---------------------------------------------------------------------------
  logic          out_free;
  logic [511:0]  beat_data;
  logic [63:0]   beat_keep;
  logic          beat_last;
  logic [18:0]   beat_user;

  line_assembly #(
    .PARSE_WIDTH (W)
  ) u_line_assembly (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .chunk_start    (ch_valid),
    .merged_valid   (merged_valid),
    .merged_data    (merged_data),
    .merged_dst     (merged_dst),
    .merged_count   (merged_count),
    .slot_load      (slot_load),
    .load_tag       (load_tag),
    .completed_line (completed_line),
    .slot_data      (slot_data),
    .open_data      (open_data),
    .open_next      (open_next),
    .landed_end     (landed_end)
  );

  output_packer #(
    .PARSE_WIDTH (W)
  ) u_packer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .chunk_start         (ch_valid),
    .chunk_sequence      (ch_seq),
    .chunk_crc           (ch_crc),
    .merged_valid        (merged_valid),
    .merged_data         (merged_data),
    .merged_dst          (merged_dst),
    .merged_count        (merged_count),
    .merged_count_select (merged_count_select),
    .merged_last         (merged_last),
    .merged_status       (merged_status),
    .next_valid          (rotate_valid),
    .next_count          (rotate_count),
    .slot_load           (slot_load),
    .completed_line      (completed_line),
    .slot_data           (slot_data),
    .open_next           (open_next),
    .out_free            (out_free),
    .beat_load           (beat_load),
    .beat_group          (beat_group),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_last           (beat_last),
    .beat_user           (beat_user)
  );

  engine_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_load  (beat_load),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_user  (beat_user),
    .out_free   (out_free),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_user   (out_user),
    .chunk_done (chunk_done)
  );

endmodule
