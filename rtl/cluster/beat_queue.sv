// ---------------------------------------------------------------------------
// beat_queue.sv    Two-entry beat queue
// ---------------------------------------------------------------------------

module beat_queue #(
  parameter int WIDTH = 599
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic             capture,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             has_beat,
  output logic             has_space_next,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic             has_beat_next;
  logic             has_space;

  // Occupancy as two flags: 0 = (0,1), 1 = (1,1), 2 = (1,0)
  always_comb begin
    has_beat_next  = has_beat;
    has_space_next = has_space;
    if (push && !pop) begin
      has_beat_next  = 1'b1;
      has_space_next = !has_beat;
    end
    if (pop && !push) begin
      has_beat_next  = !has_space;
      has_space_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_beat      <= 1'b0;
      has_space     <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      has_beat  <= has_beat_next;
      has_space <= has_space_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // The free entry may be written in any cycle that capture is set, since
  // only push moves the write pointer. A late push then reaches the pointer
  // and flags alone, not the data enables.
  always_ff @(posedge clk) begin
    if (capture) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head_data = entry[read_pointer];

endmodule
