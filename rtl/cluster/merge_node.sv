// ---------------------------------------------------------------------------
// merge_node.sv    Egress merge node with weighted round robin
// ---------------------------------------------------------------------------

module merge_node #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Beats from the node to the west (unused in column 0)
  input  logic         west_valid,
  input  logic [598:0] west_beat,
  output logic         west_ready,

  // Engine COLUMN
  input  logic         low_valid,
  input  logic [511:0] low_data,
  input  logic [63:0]  low_keep,
  input  logic         low_last,
  input  logic [18:0]  low_user,
  output logic         low_ready,

  // Engine COLUMN + 4
  input  logic         high_valid,
  input  logic [511:0] high_data,
  input  logic [63:0]  high_keep,
  input  logic         high_last,
  input  logic [18:0]  high_user,
  output logic         high_ready,

  // Toward the east
  output logic         east_valid,
  output logic [598:0] east_beat,
  input  logic         east_ready
);

  localparam int WEST_WEIGHT = 2 * COLUMN;

  typedef enum logic [1:0] {
    TURN_WEST,
    TURN_LOW,
    TURN_HIGH
  } turn_t;

  turn_t        turn;
  turn_t        turn_next;
  logic         west_eligible;
  logic         low_eligible;
  logic         high_eligible;
  logic         west_grant;
  logic         low_grant;
  logic         high_grant;
  logic         west_last_turn;
  logic         has_space_next;
  logic         push;
  logic         capture;
  logic [598:0] push_beat;
  logic [598:0] low_beat;
  logic [598:0] high_beat;

  // Beat layout: user, engine, last, keep, data
  assign low_beat  = {low_user, 3'(COLUMN), low_last, low_keep, low_data};
  assign high_beat = {high_user, 3'(COLUMN + 4), high_last, high_keep, high_data};

  // An engine that hands over a beat now rarely has the next one ready, since
  // it emits at most PARSE_WIDTH bytes a cycle, so it waits one cycle.
  assign low_eligible  = low_valid && !low_ready;
  assign high_eligible = high_valid && !high_ready;

  // ---------------------------------------------------------------------------
  // Rotating choice
  // ---------------------------------------------------------------------------

  always_comb begin
    west_grant = 1'b0;
    low_grant  = 1'b0;
    high_grant = 1'b0;
    case (turn)
      TURN_WEST: begin
        if (west_eligible) begin
          west_grant = 1'b1;
        end else if (low_eligible) begin
          low_grant = 1'b1;
        end else if (high_eligible) begin
          high_grant = 1'b1;
        end
      end
      TURN_LOW: begin
        if (low_eligible) begin
          low_grant = 1'b1;
        end else if (high_eligible) begin
          high_grant = 1'b1;
        end else if (west_eligible) begin
          west_grant = 1'b1;
        end
      end
      default: begin
        if (high_eligible) begin
          high_grant = 1'b1;
        end else if (west_eligible) begin
          west_grant = 1'b1;
        end else if (low_eligible) begin
          low_grant = 1'b1;
        end
      end
    endcase
  end

  always_comb begin
    turn_next = turn;
    if (west_grant) begin
      turn_next = west_last_turn ? TURN_LOW : TURN_WEST;
    end
    if (low_grant) begin
      turn_next = TURN_HIGH;
    end
    if (high_grant) begin
      turn_next = (COLUMN == 0) ? TURN_LOW : TURN_WEST;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= (COLUMN == 0) ? TURN_LOW : TURN_WEST;
    end else if (has_space_next) begin
      turn <= turn_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Registered ready: one input a cycle, only with room for its beat
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_ready  <= 1'b0;
      high_ready <= 1'b0;
    end else begin
      low_ready  <= low_grant && has_space_next;
      high_ready <= high_grant && has_space_next;
    end
  end

  if (COLUMN == 0) begin : g_no_west

    assign west_eligible  = 1'b0;
    assign west_last_turn = 1'b1;
    assign west_ready     = 1'b0;
    assign push           = (low_valid && low_ready) || (high_valid && high_ready);
    assign capture        = low_ready || high_ready;
    assign push_beat      = low_ready ? low_beat : high_beat;

  end else begin : g_west

    logic [2:0] west_count;

    assign west_eligible  = west_valid;
    assign west_last_turn = west_count == 3'(WEST_WEIGHT - 1);
    assign push           = (low_valid && low_ready) || (high_valid && high_ready) || (west_valid && west_ready);
    assign capture        = low_ready || high_ready || west_ready;

    always_comb begin
      push_beat = high_beat;
      if (low_ready) begin
        push_beat = low_beat;
      end
      if (west_ready) begin
        push_beat = west_beat;
      end
    end

    // Consecutive west grants in this round
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_count <= '0;
      end else if (has_space_next && (west_grant || low_grant || high_grant)) begin
        west_count <= west_grant && !west_last_turn ? west_count + 3'd1 : 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        west_ready <= 1'b0;
      end else begin
        west_ready <= west_grant && has_space_next;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Two-entry skid queue
  // ---------------------------------------------------------------------------

  beat_queue #(
    .WIDTH (599)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (push),
    .capture        (capture),
    .push_data      (push_beat),
    .pop            (east_valid && east_ready),
    .has_beat       (east_valid),
    .has_space_next (has_space_next),
    .head_data      (east_beat)
  );

endmodule
