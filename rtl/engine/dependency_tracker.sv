// ---------------------------------------------------------------------------
// dependency_tracker.sv    Output line state and copy source lookup
// ---------------------------------------------------------------------------

module dependency_tracker #(
  parameter  int PARSE_WIDTH = 16,
  localparam int LANE_BITS   = $clog2(PARSE_WIDTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  chunk_start,

  input  logic [15:0]           slice_dst,
  input  logic [LANE_BITS:0]    slice_count,
  input  logic                  slice_copy,
  input  logic [LANE_BITS-1:0]  slice_copy_lane,
  input  logic [15:0]           slice_copy_base,
  input  logic [16:0]           slice_copy_distance,
  input  logic                  slice_accept,
  output logic                  throttle_ok,
  output logic                  read_first,
  output logic                  read_second,
  output logic [11:0]           source_line,

  input  logic [15:0]           slot_load,
  input  logic [7:0]            load_tag,
  input  logic [16:0]           landed_end,
  input  logic [15:0]           write_grant,
  input  logic                  beat_move,
  input  logic [1:0]            move_group,

  output logic [15:0]           slot_valid,
  output logic [15:0][7:0]      slot_tag,
  output logic [15:0]           slot_pending
);

  logic [15:0]  slot_moved;
  logic [15:0]  slot_reserved;
  logic [15:0]  slot_free;
  logic [4:0]   line_end;
  logic         completes_line;
  logic [3:0]   completing_slot;
  logic         short_copy;
  logic [4:0]   copy_span;
  logic [5:0]   span_end;
  logic         needs_second;
  logic [11:0]  source_next_line;
  logic [12:0]  landed_line;
  logic         first_recent;
  logic         second_recent;
  logic         first_cached;
  logic         second_cached;

  // ---------------------------------------------------------------------------
  // Slot reuse
  // ---------------------------------------------------------------------------
  // Slot s holds output line s, s+16, ... A slice that completes a line needs
  // that slot written to the window and its beat handed to the output.
  assign line_end = {1'b0, slice_dst[3:0]} + 5'(slice_count);
  assign completes_line = line_end[4];
  assign completing_slot = slice_dst[7:4];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_free[slot] = !slot_valid[slot] || (!slot_pending[slot] && slot_moved[slot]);
    end
  end

  assign throttle_ok = !completes_line || slot_free[completing_slot];

  // ---------------------------------------------------------------------------
  // Copy source lines
  // ---------------------------------------------------------------------------
  assign short_copy = (slice_copy_distance[16:4] == '0);
  assign copy_span = short_copy ? slice_copy_distance[4:0] : 5'(slice_count - (LANE_BITS + 1)'(slice_copy_lane));
  assign span_end = {2'b0, slice_copy_base[3:0]} + {1'b0, copy_span};
  assign needs_second = (span_end > 6'd16);

  assign source_line = slice_copy_base[15:4];
  assign source_next_line = source_line + 12'd1;
  assign landed_line = landed_end[16:4];

  // Lines at or past the open line are still in flight or in the line
  // assembly, and lines still in their slot are read from it. Neither needs
  // the window. A reserved slot is about to be overwritten before the select.
  assign first_recent = ({1'b0, source_line} >= landed_line);
  assign second_recent = (({1'b0, source_line} + 13'd1) >= landed_line);
  assign first_cached = slot_valid[source_line[3:0]] && (slot_tag[source_line[3:0]] == source_line[11:4]) && !slot_reserved[source_line[3:0]];
  assign second_cached = slot_valid[source_next_line[3:0]] && (slot_tag[source_next_line[3:0]] == source_next_line[11:4]) && !slot_reserved[source_next_line[3:0]];

  assign read_first = slice_copy && !first_recent && !first_cached;
  assign read_second = slice_copy && needs_second && !second_recent && !second_cached;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || chunk_start) begin
      slot_valid <= '0;
      slot_pending <= '0;
      slot_reserved <= '0;
      slot_moved <= '0;
    end
    else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_load[slot]) begin
          slot_valid[slot] <= 1'b1;
          slot_pending[slot] <= 1'b1;
          slot_reserved[slot] <= 1'b0;
        end
        else begin
          if (write_grant[slot]) begin
            slot_pending[slot] <= 1'b0;
          end
          if (slice_accept && completes_line && (completing_slot == 4'(slot))) begin
            slot_reserved[slot] <= 1'b1;
          end
        end

        if (beat_move && (move_group == 2'(slot >> 2))) begin
          slot_moved[slot] <= 1'b1;
        end
        else if (slot_load[slot]) begin
          slot_moved[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (slot_load[slot]) begin
        slot_tag[slot] <= load_tag;
      end
    end
  end

endmodule
