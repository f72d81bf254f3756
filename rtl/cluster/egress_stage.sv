// ---------------------------------------------------------------------------
// egress_stage.sv    East-edge output queue and departure record
// ---------------------------------------------------------------------------

module egress_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // From the last merge node
  input  logic         west_valid,
  input  logic [598:0] west_beat,
  output logic         west_ready,

  // Stream port
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [2:0]   m_axis_tid,
  output logic [18:0]  m_axis_tuser,

  // Departed beat, two cycles after its handshake
  output logic         departed,
  output logic [6:0]   departed_count,
  output logic         departed_last,
  output logic [2:0]   departed_status,
  output logic [2:0]   departed_engine,
  output logic [15:0]  departed_sequence
);

  // Read pointer copies, one for each slice of the head beat
  localparam int COPIES = 16;
  localparam int SLICE  = 38;

  logic [575:0]       entry_payload [2];
  logic [21:0]        entry_tag [2];
  logic [6:0]         entry_count [2];
  logic [1:0]         entry_last;
  logic               write_pointer;
  logic [COPIES-1:0]  read_pointer;
  logic               read_pointer_seen;
  logic               has_beat;
  logic               has_space;
  logic               push;
  logic [598:0]       head_beat;
  logic [598:0]       stored_beat [2];
  logic [6:0]         west_count;

  assign push = west_valid && has_space;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  // A copy of the port reset, registered here, closes the port from the edge
  // after the reset is sampled until the pipelined reset holds the queue.
  logic port_open;

  always_ff @(posedge clk) begin
    port_open <= port_rst_n;
  end

  // The ready input reaches only the read pointer and the two occupancy
  // flags, and there only as the select between two next states that are
  // worked out from registers. The port's late arrival then meets one
  // multiplexer ahead of each flop. The next states are kept as nets, so
  // that synthesis does not fold the select back into their logic.
  (* keep *) logic [COPIES-1:0]  pointer_ready;
  (* keep *) logic [COPIES-1:0]  pointer_idle;
  (* keep *) logic               beat_ready;
  (* keep *) logic               beat_idle;
  (* keep *) logic               space_ready;
  (* keep *) logic               space_idle;

  always_comb begin
    pointer_idle  = read_pointer;
    pointer_ready = has_beat ? ~read_pointer : read_pointer;
    beat_idle     = has_beat;
    space_idle    = has_space;
    beat_ready    = has_beat;
    space_ready   = has_space;

    if (!port_open) begin
      beat_idle   = 1'b0;
      space_idle  = 1'b0;
      beat_ready  = 1'b0;
      space_ready = 1'b0;
    end else begin
      if (push) begin
        beat_idle  = 1'b1;
        space_idle = !has_beat;
      end

      if (push && !has_beat) begin
        beat_ready  = 1'b1;
        space_ready = 1'b1;
      end else if (!push && has_beat) begin
        beat_ready  = !has_space;
        space_ready = 1'b1;
      end
    end

    if (!rst_n) begin
      pointer_idle  = '0;
      pointer_ready = '0;
      beat_idle     = 1'b0;
      beat_ready    = 1'b0;
      space_idle    = 1'b1;
      space_ready   = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer <= m_axis_tready ? pointer_ready : pointer_idle;
    has_beat     <= m_axis_tready ? beat_ready : beat_idle;
    has_space    <= m_axis_tready ? space_ready : space_idle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (push) begin
      write_pointer <= !write_pointer;
    end
  end

  // Byte count kept with each beat for the departure record
  keep_count u_keep_count (
    .keep  (west_beat[575:512]),
    .count (west_count)
  );

  // Payload (keep, data), tag (user, engine) and byte count
  always_ff @(posedge clk) begin
    if (push) begin
      entry_payload[write_pointer] <= west_beat[575:0];
      entry_tag[write_pointer]     <= west_beat[598:577];
      entry_count[write_pointer]   <= west_count;
    end
  end

  // The last flags are reset, so that m_axis_tlast is known while the queue
  // is empty after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_last <= '0;
    end else if (push) begin
      entry_last[write_pointer] <= west_beat[576];
    end
  end

  assign west_ready = has_space;

  // The head multiplexer spreads over the pointer copies to keep the path
  // from the queue flops to the pins short.
  for (genvar e = 0; e < 2; e++) begin : g_stored
    assign stored_beat[e] = {entry_tag[e], entry_last[e], entry_payload[e]};
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 599; bit_index++) begin
      head_beat[bit_index] = stored_beat[read_pointer[bit_index / SLICE]][bit_index];
    end
  end

  assign m_axis_tvalid = has_beat;
  assign m_axis_tdata  = head_beat[511:0];
  assign m_axis_tkeep  = head_beat[575:512];
  assign m_axis_tlast  = head_beat[576];
  assign m_axis_tid    = head_beat[579:577];
  assign m_axis_tuser  = head_beat[598:580];

  // ---------------------------------------------------------------------------
  // Departure record
  // ---------------------------------------------------------------------------

  // A pop shows as a moved read pointer in the next cycle, while the entry
  // still holds the beat, so the counters never load the ready input.
  logic moved;

  assign moved = read_pointer[0] != read_pointer_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_seen <= 1'b0;
      departed          <= 1'b0;
    end else begin
      read_pointer_seen <= read_pointer[0];
      departed          <= moved;
    end
  end

  always_ff @(posedge clk) begin
    if (moved) begin
      departed_count    <= entry_count[read_pointer_seen];
      departed_last     <= entry_last[read_pointer_seen];
      departed_status   <= entry_tag[read_pointer_seen][21:19];
      departed_engine   <= entry_tag[read_pointer_seen][2:0];
      departed_sequence <= entry_tag[read_pointer_seen][18:3];
    end
  end

endmodule
