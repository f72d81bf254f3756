// ---------------------------------------------------------------------------
// staging_control.sv    Read-back of staged lines from the window
// ---------------------------------------------------------------------------

module staging_control #(
  parameter  int QUEUE_PAIRS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chunk_start,
  input  logic         halt,
  input  logic [12:0]  window_lines,
  input  logic [11:0]  window_line_base,
  input  logic [18:0]  beat_count,

  // window read-back
  output logic         rb_valid,
  output logic [11:0]  rb_line,
  input  logic         rb_ready,
  input  logic         rb_data_valid,
  input  logic [255:0] rb_data,

  // staged lines in stream order
  output logic         line_valid,
  output logic [127:0] line_data,
  input  logic         line_pop,

  output logic         readback_idle
);

  localparam int POINTER_BITS = $clog2(QUEUE_PAIRS);

  // -------------------------------------------------------------------------
  // Request issue
  // -------------------------------------------------------------------------

  logic [11:0] pair_next;
  logic [11:0] pair_total;
  logic [2:0]  queue_count;
  logic [2:0]  flight_count;
  logic        request_load;
  logic        request_ok;
  logic        accept;

  assign pair_total = 12'((14'(window_lines) + 14'd1) >> 1);
  assign accept = rb_valid && rb_ready;

  // Lines 2p and 2p+1 belong to beat p/2, which must have been written to
  // the window in an earlier cycle.
  assign request_ok = !halt && (pair_next < pair_total) && (19'(pair_next[11:1]) < beat_count) && (queue_count + flight_count + 3'(rb_valid) < 3'(QUEUE_PAIRS));
  assign request_load = (!rb_valid || rb_ready) && request_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      pair_next <= '0;
    end
    else if (chunk_start) begin
      rb_valid <= 1'b0;
      pair_next <= '0;
    end
    else begin
      if (request_load) begin
        rb_valid <= 1'b1;
        pair_next <= pair_next + 12'd1;
      end
      else if (accept) begin
        rb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      rb_line <= window_line_base + {pair_next[10:0], 1'b0};
    end
  end

  // -------------------------------------------------------------------------
  // Line pair queue
  // -------------------------------------------------------------------------

  logic [QUEUE_PAIRS-1:0][255:0] pair_all;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_half;
  logic                    pair_done;

  assign pair_done = line_pop && read_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_half <= 1'b0;
      queue_count <= '0;
      flight_count <= '0;
    end
    else if (chunk_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_half <= 1'b0;
      queue_count <= '0;
      flight_count <= '0;
    end
    else begin
      flight_count <= flight_count + 3'(accept) - 3'(rb_data_valid);
      queue_count <= queue_count + 3'(rb_data_valid) - 3'(pair_done);
      if (rb_data_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_PAIRS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (line_pop) begin
        read_half <= !read_half;
      end
      if (pair_done) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_PAIRS - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_PAIRS; entry++) begin : g_pair
    logic         pair_enable;
    logic         pair_clock;
    logic [255:0] pair_q;

    assign pair_enable = (rb_data_valid && (write_pointer == POINTER_BITS'(entry))) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_q <= rb_data;
    end

    assign pair_all[entry] = pair_q;
  end

  logic [255:0] read_pair;

  always_comb begin
    read_pair = pair_all[0];
    for (int entry = 1; entry < QUEUE_PAIRS; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        read_pair = pair_all[entry];
      end
    end
  end

  assign line_valid = queue_count != '0;
  assign line_data = read_half ? read_pair[255:128] : read_pair[127:0];
  assign readback_idle = !rb_valid && (flight_count == '0);

endmodule
