// ---------------------------------------------------------------------------
// ingress_stage.sv    West-edge ingress registers and beat ring
// ---------------------------------------------------------------------------

module ingress_stage #(
  parameter int COPIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         enable,

  // Stream port
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Head and next beat
  input  logic         pop,
  input  logic         pop_pair,
  output logic         head_valid,
  output logic [6:0]   head_count,
  output logic         head_last,
  output logic         next_valid,
  output logic [6:0]   next_count,
  output logic         next_last,

  // Parser window: previous and head (0), head and next (1), next (2)
  input  logic [1:0]   window_select [COPIES],
  output logic [511:0] window_low,
  output logic [511:0] window_high,

  // Accepted bytes, one cycle late
  output logic         accepted,
  output logic [6:0]   accepted_count
);

  // Four entries in a ring: up to three beats not yet popped, and the last
  // popped beat, which stays in place as the start of the parser's window.
  localparam int SLICE = 512 / COPIES;

  logic [519:0] entry [4];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer [COPIES];
  logic [1:0]   waiting;
  logic [1:0]   waiting_next;
  logic         push;
  logic [6:0]   beat_count;
  logic [7:0]   head_entry;
  logic [7:0]   next_entry;

  assign push = s_axis_tvalid && s_axis_tready;

  keep_count u_keep_count (
    .keep  (s_axis_tkeep),
    .count (beat_count)
  );

  // ---------------------------------------------------------------------------
  // Beats not yet popped
  // ---------------------------------------------------------------------------

  always_comb begin
    waiting_next = waiting + 2'(push);
    if (pop) begin
      waiting_next = waiting + 2'(push) - 2'd1;
    end
    if (pop_pair) begin
      waiting_next = waiting + 2'(push) - 2'd2;
    end
  end

  assign head_valid = waiting != 2'd0;
  assign next_valid = waiting[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= '0;
      write_pointer <= 4'b0001;
    end else begin
      waiting <= waiting_next;
      if (push) begin
        write_pointer <= {write_pointer[2:0], write_pointer[3]};
      end
    end
  end

  // Pointer copies, each selecting one slice of the entries
  for (genvar k = 0; k < COPIES; k++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[k] <= 4'b0001;
      end else if (pop) begin
        read_pointer[k] <= {read_pointer[k][2:0], read_pointer[k][3]};
      end else if (pop_pair) begin
        read_pointer[k] <= {read_pointer[k][1:0], read_pointer[k][3:2]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The free entry is written whenever ready is high, valid or not, so that
  // the port's valid does not reach the data enables.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (s_axis_tready && write_pointer[e]) begin
        entry[e] <= {beat_count, s_axis_tlast, s_axis_tdata};
      end
    end
  end

  // Head and next byte counts and last flags
  always_comb begin
    head_entry = '0;
    next_entry = '0;
    for (int e = 0; e < 4; e++) begin
      if (read_pointer[0][e]) begin
        head_entry = entry[e][519:512];
        next_entry = entry[(e + 1) % 4][519:512];
      end
    end
  end

  assign head_last  = head_entry[0];
  assign head_count = head_entry[7:1];
  assign next_last  = next_entry[0];
  assign next_count = next_entry[7:1];

  // Window beats, one pointer copy for each slice
  for (genvar k = 0; k < COPIES; k++) begin : g_window

    logic [3:0]       low_select;
    logic [3:0]       high_select;
    logic [SLICE-1:0] low_slice;
    logic [SLICE-1:0] high_slice;

    always_comb begin
      case (window_select[k])
        2'd0: begin
          low_select  = {read_pointer[k][0], read_pointer[k][3:1]};
          high_select = read_pointer[k];
        end
        2'd1: begin
          low_select  = read_pointer[k];
          high_select = {read_pointer[k][2:0], read_pointer[k][3]};
        end
        default: begin
          low_select  = {read_pointer[k][2:0], read_pointer[k][3]};
          high_select = {read_pointer[k][1:0], read_pointer[k][3:2]};
        end
      endcase
    end

    always_comb begin
      low_slice  = '0;
      high_slice = '0;
      for (int e = 0; e < 4; e++) begin
        low_slice  = low_slice | ({SLICE{low_select[e]}} & entry[e][k*SLICE +: SLICE]);
        high_slice = high_slice | ({SLICE{high_select[e]}} & entry[e][k*SLICE +: SLICE]);
      end
    end

    assign window_low[k*SLICE +: SLICE]  = low_slice;
    assign window_high[k*SLICE +: SLICE] = high_slice;

  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready is registered, so it promises room for one beat in the next cycle.
  // A copy of the port reset, registered here, closes it from the edge after
  // the reset is sampled until the pipelined reset holds the ring, and a
  // cleared enable closes it while the parser holds its place.
  logic port_open;

  always_ff @(posedge clk) begin
    port_open <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (waiting_next != 2'd3) && port_open && enable;
    end
  end

  // Byte count of accepted beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      accepted_count <= beat_count;
    end
  end

endmodule
