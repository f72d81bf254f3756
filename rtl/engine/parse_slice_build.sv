// ---------------------------------------------------------------------------
// parse_slice_build.sv    Slice checks, output addresses and chunk end
// ---------------------------------------------------------------------------

module parse_slice_build #(
  parameter  int PARSE_WIDTH = 16,
  localparam int W           = PARSE_WIDTH,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // chunk state
  input  logic                 chunk_start,
  input  logic                 compressed,
  input  logic [16:0]          uncompressed_room,
  input  logic                 aborted,
  input  logic                 drained,
  input  logic                 pipeline_idle,
  output logic                 go,
  output logic                 halt,

  // planned slice
  input  logic                 plan_valid,
  input  logic [LANE_BITS:0]   plan_literal_count,
  input  logic [LANE_BITS:0]   plan_piece,
  input  logic [8*W-1:0]       plan_lanes,
  input  logic                 plan_copy,
  input  logic                 plan_copy_first,
  input  logic [16:0]          plan_distance,
  input  logic [7:0]           plan_copy_need,
  input  logic                 plan_copy_tag_past,
  input  logic                 plan_copy_staged,
  input  logic [14:0]          plan_copy_line,
  input  logic                 plan_literal_new,
  input  logic [16:0]          plan_literal_length,
  input  logic                 plan_literal_past,
  input  logic                 plan_literal_staged,
  input  logic [14:0]          plan_literal_line,
  input  logic                 plan_first,
  input  logic [16:0]          plan_room,
  input  logic                 plan_bad_start,
  input  logic                 plan_end,

  // slice to the window half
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
  output logic [2:0]           sl_status
);

  assign go = !sl_valid || sl_ready;

  // -------------------------------------------------------------------------
  // Chunk state
  // -------------------------------------------------------------------------

  logic        chunk_running;
  logic        finishing;
  logic        last_sent;
  logic [2:0]  end_status;
  logic [16:0] produced;
  logic [17:0] room;
  logic [15:0] small_base;
  logic [3:0]  phase;

  assign halt = finishing || !chunk_running;

  // -------------------------------------------------------------------------
  // Element checks
  // -------------------------------------------------------------------------

  logic [17:0] room_now;
  logic [18:0] literal_end;
  logic [18:0] copy_end;
  logic [17:0] copy_source;
  logic        literal_format;
  logic        literal_overrun;
  logic        copy_format;
  logic        copy_overrun;
  logic        fail_all;
  logic        fail_copy;
  logic        work;

  assign work = plan_valid && chunk_running && !finishing;
  assign room_now = plan_first ? 18'(plan_room) : room;
  assign literal_end = 19'(produced) + 19'(plan_literal_length);
  assign copy_end = 19'(produced) + 19'(plan_copy_need);
  assign copy_source = 18'(produced) + 18'(plan_literal_count) - 18'(plan_distance);

  assign literal_format = plan_literal_past || (18'(plan_literal_length) > room_now);
  assign literal_overrun = plan_literal_staged && (literal_end > {plan_literal_line, 4'b0000});
  assign copy_format = plan_copy_tag_past || (plan_distance == '0) || copy_source[17] || (18'(plan_copy_need) > room_now);
  assign copy_overrun = plan_copy_staged && (copy_end > {plan_copy_line, 4'b0000});

  // A failing element emits nothing. Literal bytes ahead of a failing copy
  // belong to a complete element and still go out.
  assign fail_all = (plan_first && plan_bad_start) || (plan_literal_new && (literal_format || literal_overrun));
  assign fail_copy = !fail_all && plan_copy_first && (copy_format || copy_overrun);

  logic [1:0] fail_status;

  always_comb begin
    if (plan_first && plan_bad_start) begin
      fail_status = 2'b01;
    end
    else if (plan_literal_new && literal_format) begin
      fail_status = 2'b01;
    end
    else if (plan_literal_new && literal_overrun) begin
      fail_status = 2'b10;
    end
    else if (copy_format) begin
      fail_status = 2'b01;
    end
    else begin
      fail_status = 2'b10;
    end
  end

  // -------------------------------------------------------------------------
  // Slice assembly
  // -------------------------------------------------------------------------

  logic [LANE_BITS:0] count_out;
  logic               copy_out;
  logic [17:0]        room_after;
  logic               finish_now;
  logic [2:0]         finish_status;
  logic               idle_end;
  logic               small_distance;
  logic               continuing;
  logic [4:0]         phase_sum;
  logic [3:0]         phase_next;

  logic [LANE_BITS:0] count_all;
  logic [17:0]        room_literal;
  logic [17:0]        room_all;
  logic [16:0]        produced_literal;
  logic [16:0]        produced_all;
  logic [16:0]        produced_after;

  // The sums for every outcome are formed ahead of the checks, which then
  // only choose among them.
  assign count_all = plan_literal_count + plan_piece;
  assign room_literal = room_now - 18'(plan_literal_count);
  assign room_all = room_now - 18'(count_all);
  assign produced_literal = produced + 17'(plan_literal_count);
  assign produced_all = produced + 17'(count_all);

  assign count_out = fail_all ? '0 : (fail_copy ? plan_literal_count : count_all);
  assign copy_out = plan_copy && !fail_all && !fail_copy;
  assign room_after = fail_all ? room_now : (fail_copy ? room_literal : room_all);
  assign produced_after = fail_all ? produced : (fail_copy ? produced_literal : produced_all);
  assign finish_now = fail_all || fail_copy || plan_end;
  // Status bit 0 tells the window that the chunk ended with its last byte
  // (no element failed), so the last byte's beat carries the end.
  assign finish_status = (fail_all || fail_copy) ? {fail_status, 1'b0} : {1'b0, aborted || (room_after != '0), !aborted};
  assign idle_end = chunk_running && !finishing && pipeline_idle;

  // Offsets below 16 replicate with a phase carried from piece to piece.
  assign small_distance = plan_distance[16:4] == '0;
  assign continuing = !plan_copy_first;
  assign phase_sum = (continuing ? 5'(phase) : 5'd0) + 5'(plan_piece);
  assign phase_next = (plan_distance[3:0] == '0) ? 4'd0 : 4'(phase_sum % 5'(plan_distance[3:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_running <= 1'b0;
      finishing <= 1'b0;
      last_sent <= 1'b0;
      end_status <= '0;
      sl_valid <= 1'b0;
    end
    else if (chunk_start) begin
      chunk_running <= 1'b1;
      finishing <= 1'b0;
      last_sent <= 1'b0;
      end_status <= '0;
      sl_valid <= 1'b0;
    end
    else begin
      if (sl_valid && sl_ready && sl_last) begin
        chunk_running <= 1'b0;
      end
      if (idle_end) begin
        finishing <= 1'b1;
        end_status <= {1'b0, aborted || compressed || (room != '0), !(aborted || compressed || (room != '0))};
      end
      if (go) begin
        sl_valid <= 1'b0;
        if (work) begin
          sl_valid <= (count_out != '0) || (finish_now && drained);
          if (finish_now) begin
            finishing <= 1'b1;
            end_status <= finish_status;
            last_sent <= drained;
          end
        end
        else if (finishing && !last_sent && drained) begin
          sl_valid <= 1'b1;
          last_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      produced <= '0;
      room <= compressed ? 18'd0 : 18'(uncompressed_room);
    end
    else if (go && work) begin
      produced <= produced_after;
      room <= room_after;
      if (copy_out && small_distance) begin
        phase <= phase_next;
        if (plan_copy_first) begin
          small_base <= copy_source[15:0];
        end
      end
    end
  end

  logic slice_enable;
  logic slice_clock;

  assign slice_enable = go || !rst_n;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    sl_dst <= produced[15:0];
    sl_literal <= plan_lanes;
    sl_copy_lane <= plan_literal_count[LANE_BITS-1:0];
    sl_copy_base <= (small_distance && continuing) ? small_base : copy_source[15:0];
    sl_copy_phase <= (small_distance && continuing) ? phase : 4'd0;
    sl_copy_distance <= plan_distance;
    if (work) begin
      sl_count <= count_out;
      sl_copy <= copy_out;
      sl_last <= finish_now && drained;
      sl_status <= (finish_now && drained) ? finish_status : 3'b000;
    end
    else begin
      sl_count <= '0;
      sl_copy <= 1'b0;
      sl_last <= 1'b1;
      sl_status <= end_status;
    end
  end

endmodule
