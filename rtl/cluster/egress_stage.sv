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
  logic               pop;
  logic [598:0]       head_beat;
  logic [598:0]       stored_beat [2];
  logic [6:0]         west_count;

  assign push = west_valid && has_space;
  assign pop  = m_axis_tready && has_beat;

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
  // flags, so that it fits the late arrival of the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_beat      <= 1'b0;
      has_space     <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (!port_open) begin
        has_beat  <= 1'b0;
        has_space <= 1'b0;
      end else if (push && !pop) begin
        has_beat  <= 1'b1;
        has_space <= !has_beat;
      end else if (pop && !push) begin
        has_beat  <= !has_space;
        has_space <= 1'b1;
      end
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
