// ---------------------------------------------------------------------------
// bank_arbiter.sv    Window bank arbitration and macro input registers
// ---------------------------------------------------------------------------

module bank_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                stg_valid,
  input  logic [11:0]         stg_line,
  input  logic [511:0]        stg_data,

  input  logic                rb_valid,
  input  logic [11:0]         rb_line,
  output logic                rb_ready,
  output logic                plan_rb,
  output logic [11:0]         plan_rb_line,

  input  logic                slice_valid,
  input  logic                slice_copy,
  input  logic                throttle_ok,
  input  logic                read_first,
  input  logic                read_second,
  input  logic [11:0]         source_line,
  output logic                slice_accept,

  input  logic [15:0]         slot_pending,
  input  logic [15:0][7:0]    slot_tag,
  input  logic [15:0][127:0]  slot_data,
  output logic [15:0]         write_grant,

  output logic [15:0]         bank_enable,
  output logic [15:0]         bank_write,
  output logic [15:0][7:0]    bank_address,
  output logic [15:0][127:0]  bank_write_data
);

  logic [11:0]        rb_next_line;
  logic [11:0]        source_next_line;
  logic               rb_blocked;
  logic               rb_accept;
  logic               first_blocked;
  logic               second_blocked;
  logic               select_taken;
  logic               slice_ready;
  logic [15:0]        staging_hit;
  logic [15:0]        rb_hit;
  logic [15:0]        read_request;
  logic [15:0]        read_hit;
  logic [15:0]        write_hit;
  logic [15:0]        access;
  logic [15:0][7:0]   next_address;

  assign rb_next_line = rb_line + 12'd1;
  assign source_next_line = source_line + 12'd1;

  // ---------------------------------------------------------------------------
  // Requests against staging
  // ---------------------------------------------------------------------------
  // Staging writes always go ahead. A read-back yields only to staging, and a
  // copy yields to staging and to a read-back, which takes the two-line select.
  assign rb_blocked = stg_valid && ((rb_line[3:2] == stg_line[3:2]) || (rb_next_line[3:2] == stg_line[3:2]));
  assign rb_ready = rst_n && !rb_blocked;
  assign rb_accept = rb_valid && rb_ready;

  assign first_blocked = read_first && stg_valid && (source_line[3:2] == stg_line[3:2]);
  assign second_blocked = read_second && stg_valid && (source_next_line[3:2] == stg_line[3:2]);
  assign select_taken = rb_accept && slice_copy;

  assign slice_ready = rst_n && throttle_ok && !first_blocked && !second_blocked && !select_taken;
  assign slice_accept = slice_valid && slice_ready;

  // ---------------------------------------------------------------------------
  // Per-bank grants
  // ---------------------------------------------------------------------------
  // Output line writes take what is left. Every copy that is not waiting for
  // a slot holds both of its banks against writes, needed or not, which keeps
  // the write grant off the slice handshake and the source lookup.
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      staging_hit[bank] = stg_valid && (2'(bank >> 2) == stg_line[3:2]);
      rb_hit[bank] = rb_accept && ((4'(bank) == rb_line[3:0]) || (4'(bank) == rb_next_line[3:0]));
      read_request[bank] = slice_valid && throttle_ok && slice_copy && ((4'(bank) == source_line[3:0]) || (4'(bank) == source_next_line[3:0]));
      read_hit[bank] = slice_accept && ((read_first && (4'(bank) == source_line[3:0])) || (read_second && (4'(bank) == source_next_line[3:0])));
      write_hit[bank] = slot_pending[bank] && !staging_hit[bank] && !rb_hit[bank] && !read_request[bank];
      access[bank] = staging_hit[bank] || rb_hit[bank] || read_hit[bank] || write_hit[bank];
    end
  end

  assign write_grant = write_hit;

  // Bank address
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      next_address[bank] = slot_tag[bank];
      if (staging_hit[bank]) begin
        next_address[bank] = stg_line[11:4];
      end
      else if (rb_hit[bank]) begin
        next_address[bank] = (4'(bank) == rb_line[3:0]) ? rb_line[11:4] : rb_next_line[11:4];
      end
      else if (read_hit[bank]) begin
        next_address[bank] = (4'(bank) == source_line[3:0]) ? source_line[11:4] : source_next_line[11:4];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro input registers
  // ---------------------------------------------------------------------------
  // These flops drive the macro pins with no logic in between, because the
  // macro clock runs ahead of them to meet the macro input hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end
    else begin
      bank_enable <= access;
      bank_write <= staging_hit | write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (access[bank]) begin
        bank_address[bank] <= next_address[bank];
      end
    end
  end

  // Write data, one gated group per bank
  for (genvar bank = 0; bank < 16; bank++) begin : g_write_data
    logic         gated_clock;
    logic [127:0] write_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_hit[bank] || write_hit[bank] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      write_data <= staging_hit[bank] ? stg_data[128*(bank % 4) +: 128] : slot_data[bank];
    end

    assign bank_write_data[bank] = write_data;
  end

  // ---------------------------------------------------------------------------
  // Read-back return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_rb <= 1'b0;
    end
    else begin
      plan_rb <= rb_accept;
    end
  end

  always_ff @(posedge clk) begin
    plan_rb_line <= rb_line;
  end

endmodule
