// ---------------------------------------------------------------------------
// dcmp_parse.sv    Engine parse half with input, staging, decode and issue
// ---------------------------------------------------------------------------

module dcmp_parse #(
  parameter  int PARSE_WIDTH = 16,
  localparam int W           = PARSE_WIDTH,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // engine input port
  input  logic                 in_valid,
  input  logic                 in_desc,
  input  logic                 in_abort,
  input  logic [511:0]         in_data,
  output logic                 in_credit,
  output logic                 in_free,
  input  logic                 cfg_enable,
  output logic                 sts_busy,

  // chunk header
  output logic                 ch_valid,
  output logic [15:0]          ch_seq,
  output logic [31:0]          ch_crc,

  // staging writes and read-back
  output logic                 stg_valid,
  output logic [11:0]          stg_line,
  output logic [511:0]         stg_data,
  output logic                 rb_valid,
  output logic [11:0]          rb_line,
  input  logic                 rb_ready,
  input  logic                 rb_data_valid,
  input  logic [255:0]         rb_data,

  // slices
  output logic                 sl_valid,
  input  logic                 sl_ready,
  output logic [15:0]          sl_dst,
  output logic [LANE_BITS:0]   sl_count,
  output logic [8*W-1:0]       sl_literal,
  output logic                 sl_copy,
  output logic [LANE_BITS-1:0] sl_copy_lane,
  output logic [15:0]          sl_copy_base,
  output logic [3:0]           sl_copy_phase,
  output logic [16:0]          sl_copy_distance,
  output logic                 sl_last,
  output logic [2:0]           sl_status,
  input  logic                 chunk_done
);

  if ((W != 8) && (W != 16)) begin : g_width_check
    $error("PARSE_WIDTH must be 8 or 16");
  end

  // -------------------------------------------------------------------------
  // Port register, descriptor and credits
  // -------------------------------------------------------------------------

  logic                 beat_valid;
  logic [511:0]         beat_data;
  logic [18:0]          beat_count;
  logic [3:0]           tail_write_lines;
  logic                 tail_write_final;
  logic [1:0]           tail_final_select;
  logic                 chunk_start;
  logic                 compressed;
  logic [23:0]          payload_length;
  logic [20:0]          block_total;
  logic [LANE_BITS:0]   last_block_length;
  logic [19:0]          line_total;
  logic [19:0]          line_final;
  logic [12:0]          window_lines;
  logic [11:0]          window_line_base;
  logic [16:0]          window_base;
  logic [16:0]          staged_length;
  logic                 aborted;
  logic                 halt;
  logic [1:0]           beats_released;
  logic                 input_done;

  engine_input #(
    .PARSE_WIDTH (PARSE_WIDTH)
  ) u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_desc           (in_desc),
    .in_abort          (in_abort),
    .in_data           (in_data),
    .in_credit         (in_credit),
    .in_free           (in_free),
    .cfg_enable        (cfg_enable),
    .sts_busy          (sts_busy),
    .ch_valid          (ch_valid),
    .ch_seq            (ch_seq),
    .ch_crc            (ch_crc),
    .chunk_done        (chunk_done),
    .stg_valid         (stg_valid),
    .stg_line          (stg_line),
    .stg_data          (stg_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_count        (beat_count),
    .tail_write_lines  (tail_write_lines),
    .tail_write_final  (tail_write_final),
    .tail_final_select (tail_final_select),
    .chunk_start       (chunk_start),
    .chunk_compressed  (compressed),
    .payload_length    (payload_length),
    .block_total       (block_total),
    .last_block_length (last_block_length),
    .line_total        (line_total),
    .line_final        (line_final),
    .window_lines      (window_lines),
    .window_line_base  (window_line_base),
    .window_base       (window_base),
    .staged_length     (staged_length),
    .aborted           (aborted),
    .drain             (halt),
    .beats_released    (beats_released),
    .input_done        (input_done)
  );

  // -------------------------------------------------------------------------
  // Tail buffer and staged read-back
  // -------------------------------------------------------------------------

  logic [5:0]   tail_slot;
  logic [127:0] tail_data;
  logic [127:0] final_data;
  logic         staged_valid;
  logic [127:0] staged_data;
  logic         staged_pop;
  logic         readback_idle;

  tail_buffer u_tail (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_group  (beat_count[3:0]),
    .write_lines  (tail_write_lines),
    .write_data   (beat_data),
    .write_final  (tail_write_final),
    .final_select (tail_final_select),
    .read_slot    (tail_slot),
    .read_data    (tail_data),
    .final_data   (final_data)
  );

  staging_control u_staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .chunk_start      (chunk_start),
    .halt             (halt),
    .window_lines     (window_lines),
    .window_line_base (window_line_base),
    .beat_count       (beat_count),
    .rb_valid         (rb_valid),
    .rb_line          (rb_line),
    .rb_ready         (rb_ready),
    .rb_data_valid    (rb_data_valid),
    .rb_data          (rb_data),
    .line_valid       (staged_valid),
    .line_data        (staged_data),
    .line_pop         (staged_pop),
    .readback_idle    (readback_idle)
  );

  // -------------------------------------------------------------------------
  // Aligner
  // -------------------------------------------------------------------------

  logic                   literal_through;
  logic                   block_valid;
  logic                   block_take;
  logic                   blocks_done;
  logic [8*(W+4)-1:0]     block_bytes;
  logic                   block_first;
  logic                   block_last;
  logic [LANE_BITS:0]     block_length;
  logic [LANE_BITS+3:0]   block_tag_room;
  logic [17:0]            block_literal_room;
  logic [17:0]            block_window_base;
  logic [17:0]            block_stage_room;

  parse_aligner #(
    .PARSE_WIDTH (PARSE_WIDTH)
  ) u_aligner (
    .clk                (clk),
    .rst_n              (rst_n),
    .chunk_start        (chunk_start),
    .halt               (halt),
    .payload_length     (payload_length),
    .block_total        (block_total),
    .last_block_length  (last_block_length),
    .line_total         (line_total),
    .line_final         (line_final),
    .window_lines       (window_lines),
    .window_base        (window_base),
    .staged_length      (staged_length),
    .aborted            (aborted),
    .literal_through    (literal_through),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_count         (beat_count),
    .tail_slot          (tail_slot),
    .tail_data          (tail_data),
    .final_data         (final_data),
    .staged_valid       (staged_valid),
    .staged_data        (staged_data),
    .staged_pop         (staged_pop),
    .beats_released     (beats_released),
    .block_valid        (block_valid),
    .block_take         (block_take),
    .blocks_done        (blocks_done),
    .block_bytes        (block_bytes),
    .block_first        (block_first),
    .block_last         (block_last),
    .block_length       (block_length),
    .block_tag_room     (block_tag_room),
    .block_literal_room (block_literal_room),
    .block_window_base  (block_window_base),
    .block_stage_room   (block_stage_room)
  );

  // -------------------------------------------------------------------------
  // Next-tag steps
  // -------------------------------------------------------------------------

  logic                        stepped_valid;
  logic                        stepped_take;
  logic [8*(W+4)-1:0]          stepped_bytes;
  logic                        stepped_first;
  logic                        stepped_last;
  logic [LANE_BITS:0]          stepped_length;
  logic [LANE_BITS+3:0]        stepped_tag_room;
  logic [17:0]                 stepped_literal_room;
  logic [17:0]                 stepped_window_base;
  logic [17:0]                 stepped_stage_room;
  logic [W-1:0][LANE_BITS-1:0] stepped_step;
  logic                        decode_empty;

  parse_decode #(
    .PARSE_WIDTH (PARSE_WIDTH)
  ) u_decode (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .flush                (chunk_start),
    .block_valid          (block_valid),
    .block_take           (block_take),
    .block_bytes          (block_bytes),
    .block_first          (block_first),
    .block_last           (block_last),
    .block_length         (block_length),
    .block_tag_room       (block_tag_room),
    .block_literal_room   (block_literal_room),
    .block_window_base    (block_window_base),
    .block_stage_room     (block_stage_room),
    .stepped_valid        (stepped_valid),
    .stepped_take         (stepped_take),
    .stepped_bytes        (stepped_bytes),
    .stepped_first        (stepped_first),
    .stepped_last         (stepped_last),
    .stepped_length       (stepped_length),
    .stepped_tag_room     (stepped_tag_room),
    .stepped_literal_room (stepped_literal_room),
    .stepped_window_base  (stepped_window_base),
    .stepped_stage_room   (stepped_stage_room),
    .step                 (stepped_step),
    .decode_empty         (decode_empty)
  );

  // -------------------------------------------------------------------------
  // Chain selector
  // -------------------------------------------------------------------------

  logic                        chain_valid;
  logic                        chain_take;
  logic                        chain_begin;
  logic [8*W-1:0]              chain_bytes;
  logic                        chain_first;
  logic                        chain_last;
  logic [LANE_BITS:0]          chain_length;
  logic [LANE_BITS+3:0]        chain_tag_room;
  logic [17:0]                 chain_literal_room;
  logic [17:0]                 chain_window_base;
  logic [17:0]                 chain_stage_room;
  logic [16:0]                 chain_preamble_value;
  logic                        chain_preamble_bad;
  logic [W-1:0][1:0]           chain_kind;
  logic [W-1:0][LANE_BITS+1:0] chain_data_start;
  logic [W-1:0][17:0]          chain_next_tag;
  logic [W-1:0][16:0]          chain_value;
  logic [W-1:0][6:0]           chain_copy_length;
  logic [W-1:0][LANE_BITS-1:0] chain_step;
  logic [W-1:0][LANE_BITS:0]   chain_segment_literal;
  logic [W-1:0][LANE_BITS:0]   chain_segment_count;
  logic [W-1:0][LANE_BITS:0]   chain_segment_tag;
  logic [W-1:0][LANE_BITS:0]   chain_copy_reach;
  logic [W-1:0]                chain_next_real;
  logic [LANE_BITS:0]          start_literal;
  logic [LANE_BITS:0]          start_count;
  logic [LANE_BITS:0]          start_tag;
  logic [LANE_BITS-1:0]        start_literal_tag;
  logic                        start_literal_new;

  chain_select #(
    .PARSE_WIDTH (PARSE_WIDTH)
  ) u_chain (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .flush                 (chunk_start),
    .compressed            (compressed),
    .stepped_valid         (stepped_valid),
    .stepped_take          (stepped_take),
    .stepped_bytes         (stepped_bytes),
    .stepped_first         (stepped_first),
    .stepped_last          (stepped_last),
    .stepped_length        (stepped_length),
    .stepped_tag_room      (stepped_tag_room),
    .stepped_literal_room  (stepped_literal_room),
    .stepped_window_base   (stepped_window_base),
    .stepped_stage_room    (stepped_stage_room),
    .stepped_step          (stepped_step),
    .decode_empty          (decode_empty),
    .chain_valid           (chain_valid),
    .chain_take            (chain_take),
    .chain_begin           (chain_begin),
    .chain_bytes           (chain_bytes),
    .chain_first           (chain_first),
    .chain_last            (chain_last),
    .chain_length          (chain_length),
    .chain_tag_room        (chain_tag_room),
    .chain_literal_room    (chain_literal_room),
    .chain_window_base     (chain_window_base),
    .chain_stage_room      (chain_stage_room),
    .chain_preamble_value  (chain_preamble_value),
    .chain_preamble_bad    (chain_preamble_bad),
    .chain_kind            (chain_kind),
    .chain_data_start      (chain_data_start),
    .chain_next_tag        (chain_next_tag),
    .chain_value           (chain_value),
    .chain_copy_length     (chain_copy_length),
    .chain_step            (chain_step),
    .chain_segment_literal (chain_segment_literal),
    .chain_segment_count   (chain_segment_count),
    .chain_segment_tag     (chain_segment_tag),
    .chain_copy_reach      (chain_copy_reach),
    .chain_next_real       (chain_next_real),
    .start_literal         (start_literal),
    .start_count           (start_count),
    .start_tag             (start_tag),
    .start_literal_tag     (start_literal_tag),
    .start_literal_new     (start_literal_new),
    .literal_through       (literal_through)
  );

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  logic                 go;
  logic [16:0]          uncompressed_room;
  logic                 uncompressed_bad;
  logic                 plan_valid;
  logic [LANE_BITS:0]   plan_literal_count;
  logic [LANE_BITS:0]   plan_piece;
  logic [8*W-1:0]       plan_lanes;
  logic                 plan_copy;
  logic                 plan_copy_first;
  logic [16:0]          plan_distance;
  logic [7:0]           plan_copy_need;
  logic                 plan_copy_tag_past;
  logic                 plan_copy_staged;
  logic [14:0]          plan_copy_line;
  logic                 plan_literal_new;
  logic [16:0]          plan_literal_length;
  logic                 plan_literal_past;
  logic                 plan_literal_staged;
  logic [14:0]          plan_literal_line;
  logic                 plan_first;
  logic [16:0]          plan_room;
  logic                 plan_bad_start;
  logic                 plan_end;
  logic                 pipeline_idle;

  assign uncompressed_room = (payload_length > 24'h10000) ? 17'h1FFFF : payload_length[16:0];
  assign uncompressed_bad = payload_length > 24'h10000;

  element_issue #(
    .PARSE_WIDTH (PARSE_WIDTH)
  ) u_issue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .flush                 (chunk_start),
    .go                    (go),
    .halt                  (halt),
    .compressed            (compressed),
    .uncompressed_room     (uncompressed_room),
    .uncompressed_bad      (uncompressed_bad),
    .chain_valid           (chain_valid),
    .chain_take            (chain_take),
    .chain_begin           (chain_begin),
    .chain_bytes           (chain_bytes),
    .chain_first           (chain_first),
    .chain_last            (chain_last),
    .chain_length          (chain_length),
    .chain_tag_room        (chain_tag_room),
    .chain_literal_room    (chain_literal_room),
    .chain_window_base     (chain_window_base),
    .chain_stage_room      (chain_stage_room),
    .chain_preamble_value  (chain_preamble_value),
    .chain_preamble_bad    (chain_preamble_bad),
    .chain_kind            (chain_kind),
    .chain_data_start      (chain_data_start),
    .chain_next_tag        (chain_next_tag),
    .chain_value           (chain_value),
    .chain_copy_length     (chain_copy_length),
    .chain_step            (chain_step),
    .chain_segment_literal (chain_segment_literal),
    .chain_segment_count   (chain_segment_count),
    .chain_segment_tag     (chain_segment_tag),
    .chain_copy_reach      (chain_copy_reach),
    .chain_next_real       (chain_next_real),
    .start_literal         (start_literal),
    .start_count           (start_count),
    .start_tag             (start_tag),
    .start_literal_tag     (start_literal_tag),
    .start_literal_new     (start_literal_new),
    .plan_valid            (plan_valid),
    .plan_literal_count    (plan_literal_count),
    .plan_piece            (plan_piece),
    .plan_lanes            (plan_lanes),
    .plan_copy             (plan_copy),
    .plan_copy_first       (plan_copy_first),
    .plan_distance         (plan_distance),
    .plan_copy_need        (plan_copy_need),
    .plan_copy_tag_past    (plan_copy_tag_past),
    .plan_copy_staged      (plan_copy_staged),
    .plan_copy_line        (plan_copy_line),
    .plan_literal_new      (plan_literal_new),
    .plan_literal_length   (plan_literal_length),
    .plan_literal_past     (plan_literal_past),
    .plan_literal_staged   (plan_literal_staged),
    .plan_literal_line     (plan_literal_line),
    .plan_first            (plan_first),
    .plan_room             (plan_room),
    .plan_bad_start        (plan_bad_start),
    .plan_end              (plan_end)
  );

  assign pipeline_idle = blocks_done && !block_valid && decode_empty && !chain_valid && !plan_valid;

  parse_slice_build #(
    .PARSE_WIDTH (PARSE_WIDTH)
  ) u_build (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .chunk_start         (chunk_start),
    .compressed          (compressed),
    .uncompressed_room   (uncompressed_room),
    .aborted             (aborted),
    .drained             (input_done && readback_idle),
    .pipeline_idle       (pipeline_idle),
    .go                  (go),
    .halt                (halt),
    .plan_valid          (plan_valid),
    .plan_literal_count  (plan_literal_count),
    .plan_piece          (plan_piece),
    .plan_lanes          (plan_lanes),
    .plan_copy           (plan_copy),
    .plan_copy_first     (plan_copy_first),
    .plan_distance       (plan_distance),
    .plan_copy_need      (plan_copy_need),
    .plan_copy_tag_past  (plan_copy_tag_past),
    .plan_copy_staged    (plan_copy_staged),
    .plan_copy_line      (plan_copy_line),
    .plan_literal_new    (plan_literal_new),
    .plan_literal_length (plan_literal_length),
    .plan_literal_past   (plan_literal_past),
    .plan_literal_staged (plan_literal_staged),
    .plan_literal_line   (plan_literal_line),
    .plan_first          (plan_first),
    .plan_room           (plan_room),
    .plan_bad_start      (plan_bad_start),
    .plan_end            (plan_end),
    .sl_valid            (sl_valid),
    .sl_ready            (sl_ready),
    .sl_dst              (sl_dst),
    .sl_count            (sl_count),
    .sl_literal          (sl_literal),
    .sl_copy             (sl_copy),
    .sl_copy_lane        (sl_copy_lane),
    .sl_copy_base        (sl_copy_base),
    .sl_copy_phase       (sl_copy_phase),
    .sl_copy_distance    (sl_copy_distance),
    .sl_last             (sl_last),
    .sl_status           (sl_status)
  );

endmodule
