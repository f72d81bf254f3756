// ---------------------------------------------------------------------------
// engine_tb.sv    Self-checking testbench of dcmp_engine
// ---------------------------------------------------------------------------

module engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcmp_tb_pkg::*;

  // Reset length at the engine's core_rst_n pin, in core cycles
  localparam int RESET_CYCLES = 7;

  // Cycles from the last beat's handshake to the in_free pulse
  localparam int FREE_LIMIT = 6;

  // Cycles from the descriptor or the last beat's handshake to sts_busy
  localparam int BUSY_LAG = 2;

  localparam int CASE_LINES = 65536;

  // Exact cycle counts of an idle engine at PARSE_WIDTH 8
  localparam int CREDIT_DELAY  = 5;
  localparam int BUSY_DELAY    = 2;
  localparam int FREE_DELAY    = 3;
  localparam int LITERAL_DELAY = 9;
  localparam int STAGED_DELAY  = 15;
  localparam int STATUS_DELAY  = 10;
  localparam int COPY_DELAY    = 10;

  // ------------------------------------------------------------------------
  // Clock and ports
  // ------------------------------------------------------------------------

  real period_ns = 0.9375;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_desc = 1'b0;
  logic         in_abort = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_ready = 1'b0;
  logic         cfg_enable = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         in_credit;
  logic         in_free;
  logic         out_valid;
  logic [511:0] out_data;
  logic [63:0]  out_keep;
  logic         out_last;
  logic [18:0]  out_user;
  logic         sts_busy;
  logic [7:0]   scan_out;

  dcmp_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_abort   (in_abort),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .in_free    (in_free),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_user   (out_user),
    .cfg_enable (cfg_enable),
    .sts_busy   (sts_busy),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------------

  typedef struct {
    engine_beat_t beat;
    bit           hold;
  } feed_item_t;

  string         test_name = "";
  bit            trace = 1'b0;
  longint        cycle = 0;
  bit            in_reset = 1'b1;
  longint        reset_start_cycle = -1;
  longint        reset_release_cycle = -1;
  bit            expect_free = 1'b0;
  longint        free_deadline = 0;

  feed_item_t    feed[$];
  int            feed_gap_percent = 0;
  int            feed_spacing = 0;
  longint        feed_last_cycle = 0;
  bit            feed_paused = 1'b0;
  bit            hold_release = 1'b0;
  longint        hold_sent_cycle = -1;
  bit            free_flag = 1'b0;
  bit            late_descriptor = 1'b0;
  int            enable_low_cycles = 0;
  int            credits = 0;
  int            chunk_credits = 0;
  int            chunk_data_beats = 0;
  int            chunk_beats_sent = 0;
  bit            chunk_open = 1'b0;
  longint        chunk_open_cycle = 0;
  longint        chunk_close_cycle = 0;
  longint        descriptors_sent = 0;
  logic [15:0]   next_sequence = 16'h0;

  int            ready_mode = 0;
  int            ready_percent = 100;
  int            ready_stretch = 0;
  egress_checker egress = new();
  longint        first_beat_cycle = -1;
  longint        last_beat_cycle = -1;
  longint        watchdog_cycles = 400000;

  // Output of the previous cycle, for the stall rule
  logic          stalled = 1'b0;
  logic [511:0]  stalled_data = '0;
  logic [63:0]   stalled_keep = '0;
  logic          stalled_last = 1'b0;
  logic [18:0]   stalled_user = '0;

  // Beat cycles of the chunk being timed
  longint        beat_cycles[$];

  // Port events of the chunks being timed
  longint        descriptor_cycles[$];
  longint        data_cycles[$];
  longint        credit_cycles[$];
  longint        free_cycles[$];
  longint        busy_rise_cycles[$];
  longint        busy_fall_cycles[$];
  logic          busy_seen = 1'b0;

  // ------------------------------------------------------------------------
  // Failure and watchdog
  // ------------------------------------------------------------------------

  task automatic fail(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d cycles, %0d chunks outstanding, first %s, feed %0d beats, credits %0d, free %0b",
                       cycle, egress.outstanding(), egress.first_pending(), feed.size(), credits, free_flag));
      end
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Input driver, the parser side of the credit protocol
  // ------------------------------------------------------------------------

  // A pulse seen in one cycle is used from the next, as through the
  // parser's return register
  always @(negedge core_clk) begin
    in_valid = 1'b0;
    in_desc = 1'b0;
    in_abort = 1'b0;

    if (!in_reset) begin
      if ($isunknown({in_free, in_credit})) begin
        fail($sformatf("in_free %b or in_credit %b unknown", in_free, in_credit));
      end

      if (expect_free && !in_free && cycle >= free_deadline) begin
        fail($sformatf("no in_free by cycle %0d", free_deadline));
      end

      // Send with the flags of earlier cycles
      if (feed.size() > 0 && !feed_paused && $urandom_range(99, 0) >= feed_gap_percent) begin
        feed_item_t item;
        item = feed[0];
        if (item.hold && !hold_release) begin
        end
        else if (item.beat[512]) begin
          if (free_flag && (cfg_enable || late_descriptor)) begin
            void'(feed.pop_front());
            in_valid = 1'b1;
            in_desc = 1'b1;
            in_data = item.beat[511:0];
            free_flag = 1'b0;
            credits = 0;
            chunk_credits = 0;
            chunk_data_beats = (int'(item.beat[31:8]) - 4 + BEAT_BYTES - 1) / BEAT_BYTES;
            chunk_beats_sent = 0;
            chunk_open = 1'b1;
            chunk_open_cycle = cycle;
            descriptors_sent++;
            descriptor_cycles.push_back(cycle);
          end
        end
        else if (credits > 0 && cycle - feed_last_cycle >= feed_spacing) begin
          void'(feed.pop_front());
          feed_last_cycle = cycle;
          in_valid = 1'b1;
          in_abort = item.beat[513];
          in_data = item.beat[511:0];
          credits--;
          chunk_beats_sent++;
          data_cycles.push_back(cycle);
          if (chunk_beats_sent > chunk_data_beats) begin
            fail("bench sent more beats than the chunk has");
          end
        end
        if (in_valid && item.hold) begin
          hold_sent_cycle = cycle;
          hold_release = 1'b0;
        end
      end
      if (!in_valid) begin
        in_data = {16{$urandom()}};
      end

      // Pulses of this cycle
      if (in_free) begin
        if (free_flag) begin
          fail("in_free pulsed again without a descriptor in between");
        end
        if (chunk_open) begin
          fail("in_free pulsed before the open chunk's last beat was accepted");
        end
        if (enable_low_cycles >= 2) begin
          fail("in_free pulsed while cfg_enable is low");
        end
        free_flag = 1'b1;
        expect_free = 1'b0;
        free_cycles.push_back(cycle);
      end

      if (in_credit) begin
        if (descriptors_sent == 0) begin
          fail("in_credit pulsed before any descriptor");
        end
        if (free_flag) begin
          fail("in_credit pulsed between in_free and the next descriptor");
        end
        credits++;
        chunk_credits++;
        credit_cycles.push_back(cycle);
        if (chunk_credits > chunk_data_beats) begin
          fail($sformatf("in_credit: %0d credits for a chunk of %0d data beats", chunk_credits, chunk_data_beats));
        end
      end

      enable_low_cycles = cfg_enable ? 0 : enable_low_cycles + 1;
    end
  end

  // ------------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (!in_reset) begin
      if ($isunknown({out_valid, sts_busy})) begin
        fail($sformatf("out_valid %b or sts_busy %b unknown", out_valid, sts_busy));
      end

      if (stalled) begin
        if (!out_valid) begin
          fail("out_valid dropped while out_ready was low");
        end
        if (out_data !== stalled_data || out_keep !== stalled_keep || out_last !== stalled_last || out_user !== stalled_user) begin
          fail($sformatf("out_ beat changed while out_ready was low: keep %016h last %0b user %05h, was %016h %0b %05h",
                         out_keep, out_last, out_user, stalled_keep, stalled_last, stalled_user));
        end
      end

      if (out_valid) begin
        if ($isunknown({out_keep, out_last, out_user})) begin
          fail($sformatf("out_keep, out_last or out_user unknown: %h %b %h", out_keep, out_last, out_user));
        end
        if ((out_keep & (out_keep + 64'd1)) != 64'd0) begin
          fail($sformatf("out_keep %016h is not contiguous from bit 0", out_keep));
        end
        if (!out_last && out_user[18:16] != 3'b000) begin
          fail($sformatf("status bits %03b on a beat without out_last", out_user[18:16]));
        end
      end

      // Ready for the coming edge
      case (ready_mode)
        0: out_ready = 1'b1;
        1: out_ready = ($urandom_range(99, 0) < ready_percent);
        default: begin
          if (ready_stretch == 0) begin
            out_ready = ~out_ready;
            ready_stretch = out_ready ? $urandom_range(40, 1) : $urandom_range(200, 1);
          end
          else begin
            ready_stretch--;
          end
        end
      endcase

      if (out_valid && out_ready) begin
        string message;
        if (trace) begin
          $display("[%0d] out beat: %0d bytes, last %0b, user %05h", cycle, $countones(out_keep), out_last, out_user);
        end
        message = egress.check(0, out_data, out_keep, out_last, out_user);
        if (message != "") begin
          fail(message);
        end
        beat_cycles.push_back(cycle);
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if (out_last) begin
          if (!chunk_open) begin
            fail("last beat with no chunk open");
          end
          chunk_open = 1'b0;
          chunk_close_cycle = cycle;
          if (cfg_enable) begin
            expect_free = 1'b1;
            free_deadline = cycle + FREE_LIMIT;
          end
        end
      end

      if (sts_busy && !busy_seen) busy_rise_cycles.push_back(cycle);
      if (!sts_busy && busy_seen) busy_fall_cycles.push_back(cycle);
      busy_seen = sts_busy;

      stalled = out_valid && !out_ready;
      stalled_data = out_data;
      stalled_keep = out_keep;
      stalled_last = out_last;
      stalled_user = out_user;

      if (chunk_open && cycle >= chunk_open_cycle + BUSY_LAG && !sts_busy) begin
        fail("sts_busy low while a chunk is in progress");
      end
      if (!chunk_open && cycle >= chunk_close_cycle + BUSY_LAG && sts_busy) begin
        fail("sts_busy high with no chunk in progress");
      end
    end
    else begin
      stalled = 1'b0;
      busy_seen = 1'b0;
    end
  end

  // Set from the reset pin's fall until its effect has passed
  bit reset_near = 1'b1;

  always @(negedge core_clk) begin
    reset_near = !core_rst_n || reset_release_cycle < 0 || cycle <= reset_release_cycle + 3;
  end

  // A beat on out_ is held, unchanged, until it is taken
  output_held: assert property (@(posedge core_clk) disable iff (in_reset || reset_near)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_keep) && $stable(out_last) && $stable(out_user))
    else fail("out_ beat not held while out_ready was low");

  // in_free is a one-cycle pulse
  free_single: assert property (@(posedge core_clk) disable iff (in_reset || reset_near)
    in_free |=> !in_free)
    else fail("in_free high for two cycles");

  // Nothing leaves the engine while its reset is in effect, from edge 2
  // after the pin is sampled low until edge 2 after it is sampled high
  function automatic bit reset_window();
    if (reset_start_cycle < 0) return 1'b0;
    return cycle >= reset_start_cycle + 3 && (!core_rst_n || cycle <= reset_release_cycle + 2);
  endfunction

  always @(negedge core_clk) begin
    if (reset_window()) begin
      if ({out_valid, in_free, in_credit, sts_busy} !== 4'b0000) begin
        fail($sformatf("engine output active in reset: out_valid %b in_free %b in_credit %b sts_busy %b",
                       out_valid, in_free, in_credit, sts_busy));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------------

  task automatic clear_bench();
    feed.delete();
    egress.clear();
    free_flag = 1'b0;
    credits = 0;
    chunk_credits = 0;
    chunk_data_beats = 0;
    chunk_open = 1'b0;
    expect_free = 1'b0;
    hold_release = 1'b0;
    stalled = 1'b0;
    next_sequence = 16'h0;
  endtask

  // Reset at the pin for the given cycles, inputs random meanwhile when asked
  task automatic apply_reset(int length, bit random_inputs);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_start_cycle = cycle;
    clear_bench();
    for (int index = 0; index < length; index++) begin
      if (random_inputs) begin
        in_valid = $urandom_range(1, 0);
        in_desc = $urandom_range(1, 0);
        in_abort = $urandom_range(1, 0);
        in_data = {16{$urandom()}};
        out_ready = $urandom_range(1, 0);
      end
      else begin
        in_valid = 1'b0;
        in_desc = 1'b0;
        in_abort = 1'b0;
      end
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    in_valid = 1'b0;
    in_desc = 1'b0;
    in_abort = 1'b0;
    reset_release_cycle = cycle;
    chunk_close_cycle = cycle;
    in_reset = 1'b0;
    expect_free = cfg_enable;
    free_deadline = cycle + 3 + 4;
  endtask

  // Random inputs with no reset at all, so the state is whatever they leave
  task automatic random_start(int length);
    in_reset = 1'b1;
    core_rst_n = 1'b1;
    for (int index = 0; index < length; index++) begin
      @(negedge core_clk);
      in_valid = $urandom_range(1, 0);
      in_desc = $urandom_range(1, 0);
      in_abort = $urandom_range(1, 0);
      in_data = {16{$urandom()}};
      out_ready = $urandom_range(1, 0);
    end
  endtask

  task automatic send_chunk(snappy_chunk chunk, bit hold_last = 1'b0);
    engine_beat_t beats[$];
    chunk.sequence_number = next_sequence;
    next_sequence++;
    chunk.engine_beats(beats);
    foreach (beats[index]) begin
      feed_item_t item;
      item.beat = beats[index];
      item.hold = hold_last && (index == beats.size() - 1) && (index > 0);
      feed.push_back(item);
    end
    void'(egress.expect_chunk(chunk.expected()));
  endtask

  task automatic wait_done(string what, longint limit = 200000);
    longint start;
    start = cycle;
    while (feed.size() > 0 || egress.outstanding() > 0 || chunk_open) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not done after %0d cycles, %0d chunks outstanding, first %s, feed %0d beats, credits %0d",
                       what, limit, egress.outstanding(), egress.first_pending(), feed.size(), credits));
      end
    end
  endtask

  // Engine back to idle: busy low and the free pulse seen
  task automatic wait_idle(string what);
    wait_done(what);
    for (int index = 0; index < FREE_LIMIT + BUSY_LAG + 2; index++) begin
      @(negedge core_clk);
    end
    if (!cfg_enable) return;
    if (!free_flag) begin
      fail($sformatf("%s: engine gave no in_free after its last chunk", what));
    end
    if (sts_busy) begin
      fail($sformatf("%s: sts_busy still high after its last chunk", what));
    end
  endtask

  // Chunk taken with cfg_enable low: no in_free may follow it
  task automatic run_chunk_disabled(string what, snappy_chunk chunk);
    send_chunk(chunk);
    wait_done(what);
    repeat (FREE_LIMIT + 20) @(negedge core_clk);
    if (free_flag) fail({what, ": in_free while cfg_enable is low"});
    if (sts_busy) fail({what, ": sts_busy still high after the chunk"});
  endtask

  task automatic run_chunk(string what, snappy_chunk chunk);
    if (chunk.failed && chunk.status == 3'b000) fail({what, ": bench chunk malformed"});
    send_chunk(chunk);
    wait_idle(what);
  endtask

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------

  logic [515:0] engine_lines [0:CASE_LINES-1];
  logic [599:0] egress_lines [0:CASE_LINES-1];
  logic [31:0]  meta_words [0:7];
  bit           aborted [int];

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic send_case(string name);
    string base;
    int engine_count;
    int egress_count;
    int index;
    base = {"tests/cases/", name};
    foreach (meta_words[word]) meta_words[word] = '0;
    if (!file_exists({base, ".meta.hex"}) || !file_exists({base, ".engine.hex"}) || !file_exists({base, ".egress.hex"})) begin
      fail($sformatf("case %s: files missing under tests/cases", name));
    end
    $readmemh({base, ".meta.hex"}, meta_words);
    egress_count = meta_words[1];
    engine_count = meta_words[5];
    if (engine_count > CASE_LINES || egress_count > CASE_LINES) begin
      fail($sformatf("case %s: %0d engine and %0d egress lines exceed the bench's %0d", name, engine_count, egress_count, CASE_LINES));
    end
    $readmemh({base, ".engine.hex"}, engine_lines);
    $readmemh({base, ".egress.hex"}, egress_lines);

    // Sequence numbers come from the descriptors
    aborted.delete();
    index = 0;
    while (index < engine_count) begin
      int last;
      if (engine_lines[index][512] !== 1'b1) begin
        fail($sformatf("case %s: engine line %0d is not a descriptor", name, index));
      end
      last = index + 1;
      while (last < engine_count && engine_lines[last][512] !== 1'b1) last++;
      if (last > index + 1 && engine_lines[last - 1][513] === 1'b1) begin
        aborted[int'(engine_lines[index][47:32])] = 1'b1;
      end
      for (int line = index; line < last; line++) begin
        feed_item_t item;
        item.beat = engine_lines[line][513:0];
        item.hold = 1'b0;
        feed.push_back(item);
      end
      index = last;
    end

    index = 0;
    while (index < egress_count) begin
      expected_chunk chunk;
      string message;
      logic [15:0] chunk_sequence;
      chunk_sequence = egress_line_sequence(egress_lines[index]);
      chunk = new(chunk_sequence);
      while (index < egress_count) begin
        beat_t beat;
        beat = egress_line_beat(egress_lines[index]);
        chunk.add_beat(beat);
        index++;
        if (beat.last) break;
      end
      // An aborted chunk may stop at any prefix of the model's bytes
      if (aborted.exists(int'(chunk.sequence_number)) && chunk.beats[chunk.beats.size() - 1].status == STATUS_FORMAT) begin
        chunk.prefix = 1'b1;
        chunk.limit = chunk.bytes;
        if (chunk.beats[chunk.beats.size() - 1].keep == {64{1'b1}}) begin
          beat_t empty;
          empty = '0;
          empty.last = 1'b1;
          empty.status = STATUS_FORMAT;
          chunk.beats.push_back(empty);
        end
      end
      message = egress.expect_chunk(chunk);
      if (message != "") fail($sformatf("case %s: %s (line %0d, %0d pending, first %s)", name, message, index, egress.outstanding(), egress.first_pending()));
    end
    $display("case %s: %0d engine beats, %0d egress beats, %0d chunks", name, engine_count, egress_count, meta_words[2]);
  endtask

  // Runs every case named in +cases=a,b,c
  task automatic run_cases();
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list)) return;
    name = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (name != "") begin
          longint start;
          start = cycle;
          send_case(name);
          wait_idle({"case ", name});
          $display("case %s: passed in %0d cycles", name, cycle - start);
        end
        name = "";
      end
      else begin
        name = {name, string'(list[index])};
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  // Copy of `length` bytes at `offset` ending a chunk after a 124-byte
  // literal, so that the copy tag opens the third input beat
  task automatic time_copy(int length, int offset, int offset_bytes, bit staging,
                           output longint first_cycles, output longint last_cycles);
    snappy_chunk chunk;
    int beats_before;
    int first_beat;
    int beat_count;
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(124);
    chunk.copy(offset, length, offset_bytes);
    chunk.staging = staging;
    chunk.finish();
    if (chunk.payload.size() - offset_bytes - 1 != 128) begin
      fail("copy_latency: copy tag does not open the third input beat");
    end
    send_chunk(chunk, 1'b1);

    // Earlier beats decoded and written, full output beats drained
    while (feed.size() > 1) @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    beats_before = (egress.current[0] == null) ? 0 : egress.current[0].next;
    beat_cycles.delete();
    hold_release = 1'b1;
    wait_done("copy_latency");

    first_beat = 124 / BEAT_BYTES;
    beat_count = (124 + length + BEAT_BYTES - 1) / BEAT_BYTES;
    if (beats_before > first_beat || beat_cycles.size() != beat_count - beats_before) begin
      fail($sformatf("copy_latency: %0d beats before the tag and %0d after, expected %0d in all", beats_before, beat_cycles.size(), beat_count));
    end
    first_cycles = beat_cycles[first_beat - beats_before] - hold_sent_cycle;
    last_cycles = beat_cycles[beat_cycles.size() - 1] - hold_sent_cycle;
    wait_idle("copy_latency");
  endtask

  task automatic test_copy_latency();
    int lengths[7] = '{4, 4, 4, PARSE_WIDTH, PARSE_WIDTH, PARSE_WIDTH, 4};
    int offsets[7] = '{4, 14, 1, 28, 20, 12, 8};
    int kinds[7] = '{2, 2, 2, 2, 2, 2, 1};
    longint worst;
    longint first_cycles;
    longint last_cycles;
    worst = 0;
    for (int staging = 0; staging < 2; staging++) begin
      for (int index = 0; index < 7; index++) begin
        time_copy(lengths[index], offsets[index], kinds[index], staging, first_cycles, last_cycles);
        $display("copy of %0d bytes at offset %0d (%0d-byte offset field), staging %0d: first byte after %0d cycles, last byte after %0d",
                 lengths[index], offsets[index], kinds[index], staging, first_cycles, last_cycles);
        if (staging == 0 && first_cycles > worst) worst = first_cycles;
        check_count($sformatf("copy of %0d bytes at offset %0d, staging %0d: first byte", lengths[index], offsets[index], staging),
                    first_cycles, COPY_DELAY);
      end
      time_copy(64, 64, 2, staging, first_cycles, last_cycles);
      $display("copy of 64 bytes at offset 64, staging %0d: first byte after %0d cycles, last byte after %0d cycles",
               staging, first_cycles, last_cycles);

      // One slice a cycle after the first
      check_count($sformatf("copy of 64 bytes at offset 64, staging %0d: first byte", staging), first_cycles, COPY_DELAY);
      check_count($sformatf("copy of 64 bytes at offset 64, staging %0d: last byte", staging), last_cycles, COPY_DELAY + 64 / PARSE_WIDTH - 1);
    end

    // The bound holds with staging clear; staging on is printed only
    $display("FIGURE copy_latency_cycles %0d", worst);
    if (worst > 13) begin
      fail($sformatf("copy latency of %0d cycles is above the bound of 13", worst));
    end
    run_cases();
  endtask

  // ------------------------------------------------------------------------
  // Cycle counts
  // ------------------------------------------------------------------------

  function automatic int windows(int bytes);
    return (bytes + PARSE_WIDTH - 1) / PARSE_WIDTH;
  endfunction

  task automatic check_count(string what, longint measured, longint expected);
    if (measured != expected) begin
      fail($sformatf("%s: %0d cycles, expected exactly %0d", what, measured, expected));
    end
  endtask

  // First event at or after `start`, which must come exactly `expected`
  // cycles after it
  task automatic check_event(string what, longint events[$], longint start, int expected);
    foreach (events[index]) begin
      if (events[index] >= start) begin
        check_count(what, events[index] - start, expected);
        return;
      end
    end
    fail($sformatf("%s: not seen, expected exactly %0d cycles after cycle %0d", what, expected, start));
  endtask

  task automatic clear_events();
    descriptor_cycles.delete();
    data_cycles.delete();
    credit_cycles.delete();
    free_cycles.delete();
    busy_rise_cycles.delete();
    busy_fall_cycles.delete();
    beat_cycles.delete();
  endtask

  // Descriptor, credits, busy and free of one chunk, with its events
  // counted from entry `index` of each log
  task automatic check_handshakes(string what, snappy_chunk chunk, int index, int credit_index, longint last_beat);
    longint descriptor;
    int data_beats;
    descriptor = descriptor_cycles[index];
    data_beats = (chunk.payload.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    if (credit_cycles.size() < credit_index + data_beats) begin
      fail($sformatf("%s: %0d credits logged, expected %0d", what, credit_cycles.size(), credit_index + data_beats));
    end
    check_event({what, ": descriptor to sts_busy high"}, busy_rise_cycles, descriptor, BUSY_DELAY);
    check_count({what, ": descriptor to first in_credit"}, credit_cycles[credit_index] - descriptor, CREDIT_DELAY);

    // One credit a cycle for every beat of a staged chunk
    if (chunk.staging) begin
      for (int beat = 1; beat < data_beats; beat++) begin
        check_count($sformatf("%s: descriptor to in_credit %0d", what, beat), credit_cycles[credit_index + beat] - descriptor, CREDIT_DELAY + beat);
      end
    end

    check_event({what, ": last beat to sts_busy low"}, busy_fall_cycles, last_beat, BUSY_DELAY);
    check_event({what, ": last beat to in_free"}, free_cycles, last_beat, FREE_DELAY);
  endtask

  // Beats of a chunk that is one literal, from its first data beat: the
  // beat whose last byte comes from payload offset q - 1 leaves after the
  // fixed delay plus one cycle for each parse window up to q, and never in
  // the same cycle as the beat before it
  task automatic check_literal_beats(string what, snappy_chunk chunk, int data_index, int beat_index, output longint last_beat);
    int header;
    int output_bytes;
    int beat_count;
    int delay;
    longint expected;
    header = chunk.payload.size() - chunk.produced.size();
    output_bytes = chunk.produced.size();
    beat_count = (output_bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    delay = (chunk.staging && chunk.payload.size() > TAIL_BYTES) ? STAGED_DELAY : LITERAL_DELAY;
    if (beat_cycles.size() < beat_index + beat_count || data_cycles.size() <= data_index) begin
      fail($sformatf("%s: %0d beats and %0d data beats logged, expected %0d and %0d", what,
                     beat_cycles.size(), data_cycles.size(), beat_index + beat_count, data_index + 1));
    end
    expected = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      int end_byte;
      longint measured;
      end_byte = (BEAT_BYTES * (beat + 1) < output_bytes) ? BEAT_BYTES * (beat + 1) : output_bytes;
      if (beat == 0 || delay + windows(header + end_byte) > expected) begin
        expected = delay + windows(header + end_byte);
      end
      else begin
        expected++;
      end
      measured = beat_cycles[beat_index + beat] - data_cycles[data_index];
      check_count($sformatf("%s: first data beat to out_ beat %0d", what, beat), measured, expected);
    end
    last_beat = beat_cycles[beat_index + beat_count - 1];
  endtask

  function automatic snappy_chunk literal_chunk(logic [7:0] kind, int length, bit staging);
    snappy_chunk chunk;
    if (kind == TYPE_UNCOMPRESSED) begin
      chunk = random_uncompressed(length);
    end
    else begin
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(length);
      chunk.finish();
    end
    chunk.staging = staging;
    return chunk;
  endfunction

  task automatic time_literal(string what, snappy_chunk chunk);
    longint last_beat;
    clear_events();
    run_chunk(what, chunk);
    check_literal_beats(what, chunk, 0, 0, last_beat);
    check_handshakes(what, chunk, 0, 0, last_beat);
  endtask

  // Chunk ending at a failing copy after 124 + lead literal bytes, the copy
  // tag at payload offset 128 + lead, so it opens the third data beat for
  // lead 0 and follows lead literal bytes in its parse window otherwise
  task automatic time_status(int lead, int offset, output longint status_cycles);
    snappy_chunk chunk;
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(124 + lead, 1);
    chunk.copy(offset, 4, 2);
    chunk.finish(-1, '{8'hC8, 8'h01});
    chunk.mark_error(STATUS_FORMAT);
    if (chunk.payload.size() != 131 + lead || chunk.result_length() != 124 + lead) begin
      fail("status timing: bench chunk");
    end
    send_chunk(chunk, 1'b1);
    while (feed.size() > 1) @(negedge core_clk);
    repeat (200) @(negedge core_clk);
    beat_cycles.delete();
    hold_release = 1'b1;
    wait_done("status timing");
    if (beat_cycles.size() != 1) begin
      fail($sformatf("status timing: %0d beats after the copy tag, expected the status beat alone", beat_cycles.size()));
    end
    status_cycles = beat_cycles[0] - hold_sent_cycle;
    wait_idle("status timing");
  endtask

  task automatic test_cycles();
    int lengths[13] = '{1, 7, 8, 9, 16, 20, 33, 60, 64, 65, 200, 1000, 4000};
    snappy_chunk chunk;
    snappy_chunk chunks[$];
    longint last_beat;
    longint status_cycles;

    // Literal-only chunks alone, both types, staging clear and set
    for (int staging = 0; staging < 2; staging++) begin
      foreach (lengths[index]) begin
        time_literal($sformatf("uncompressed %0d bytes, staging %0d", lengths[index], staging),
                     literal_chunk(TYPE_UNCOMPRESSED, lengths[index], staging));
        time_literal($sformatf("literal of %0d bytes, staging %0d", lengths[index], staging),
                     literal_chunk(TYPE_COMPRESSED, lengths[index], staging));
      end
    end

    // Staged chunks of 1 to 4 staged beats, each after a staged chunk, so
    // that the read-back starts from every bank group
    for (int beats = 1; beats <= 4; beats++) begin
      for (int half = 0; half < 2; half++) begin
        int length;
        length = TAIL_BYTES + BEAT_BYTES * beats - 32 * half;
        time_literal("staged chunk ahead", literal_chunk(TYPE_UNCOMPRESSED, 3000, 1'b1));
        time_literal($sformatf("uncompressed %0d bytes after a staged chunk", length),
                     literal_chunk(TYPE_UNCOMPRESSED, length, 1'b1));
        time_literal("staged chunk ahead", literal_chunk(TYPE_UNCOMPRESSED, 3000, 1'b1));
        time_literal($sformatf("literal of %0d bytes after a staged chunk", length - 4),
                     literal_chunk(TYPE_COMPRESSED, length - 4, 1'b1));
      end
    end

    // Back to back: the bench's parser answers every pulse one cycle later,
    // so a chunk's first beat follows the last beat of the one before after
    // the free, credit and literal delays and two answer cycles
    for (int staging = 0; staging < 2; staging++) begin
      int data_index;
      int beat_index;
      longint previous_last;
      clear_events();
      chunks.delete();
      for (int index = 0; index < 4; index++) begin
        chunk = literal_chunk(index[0] ? TYPE_UNCOMPRESSED : TYPE_COMPRESSED, 20 + 60 * index, staging);
        chunks.push_back(chunk);
        send_chunk(chunk);
      end
      wait_idle("back to back");
      data_index = 0;
      beat_index = 0;
      foreach (chunks[index]) begin
        string what;
        int first_end;
        what = $sformatf("back-to-back chunk %0d, staging %0d", index, staging);
        first_end = chunks[index].payload.size() - chunks[index].produced.size();
        first_end += (chunks[index].produced.size() < BEAT_BYTES) ? chunks[index].produced.size() : BEAT_BYTES;
        check_literal_beats(what, chunks[index], data_index, beat_index, last_beat);
        check_handshakes(what, chunks[index], index, data_index, last_beat);
        if (index > 0) begin
          $display("%s: first beat %0d cycles after the last beat of the chunk before", what, beat_cycles[beat_index] - previous_last);
          check_count({what, ": last beat of the chunk before to the first beat"}, beat_cycles[beat_index] - previous_last,
                      FREE_DELAY + 1 + CREDIT_DELAY + 1 + LITERAL_DELAY + windows(first_end));
        end
        previous_last = last_beat;
        data_index += (chunks[index].payload.size() + BEAT_BYTES - 1) / BEAT_BYTES;
        beat_index += (chunks[index].produced.size() + BEAT_BYTES - 1) / BEAT_BYTES;
      end
    end

    // Status of a failing copy: offset past the output, or offset 0 behind
    // literal bytes of its own parse window, which is found one cycle later
    for (int lead = 0; lead < 4; lead++) begin
      time_status(lead, 200, status_cycles);
      $display("copy at offset 200 after %0d literal bytes in its window: status beat after %0d cycles", lead, status_cycles);
      check_count($sformatf("status beat of a copy past the output after %0d literal bytes in its window", lead), status_cycles, STATUS_DELAY);
      time_status(lead, 0, status_cycles);
      $display("copy at offset 0 after %0d literal bytes in its window: status beat after %0d cycles", lead, status_cycles);
      check_count($sformatf("status beat of a copy at offset 0 after %0d literal bytes in its window", lead), status_cycles,
                  STATUS_DELAY + ((lead > 0) ? 1 : 0));
    end

    $display("cycle counts: credit %0d, busy %0d, free %0d, literal %0d, staged %0d, status %0d cycles",
             CREDIT_DELAY, BUSY_DELAY, FREE_DELAY, LITERAL_DELAY, STAGED_DELAY, STATUS_DELAY);
  endtask

  task automatic test_corners();
    snappy_chunk chunk;

    // Every tag kind and literal length code
    for (int staging = 0; staging < 2; staging++) begin
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(1);
      chunk.literal(60);
      chunk.literal(61, 1);
      chunk.literal(2100, 2);
      chunk.literal(70, 3);
      chunk.literal(5, 4);
      chunk.literal(2, 1);
      chunk.copy(1, 4, 1);
      chunk.copy(200, 11, 1);
      chunk.copy(2047, 7, 1);
      chunk.copy(5, 1, 2);
      chunk.copy(300, 64, 2);
      chunk.copy(3, 33, 4);
      chunk.copy(400, 64, 4);
      chunk.staging = staging;
      chunk.finish();
      if (chunk.failed) fail("tag kinds: bench chunk malformed");
      run_chunk("tag kinds", chunk);
    end

    // Empty chunks of both types
    chunk = new(TYPE_UNCOMPRESSED);
    chunk.finish();
    run_chunk("empty uncompressed", chunk);
    chunk = new(TYPE_COMPRESSED);
    chunk.finish();
    run_chunk("empty compressed", chunk);
    chunk = new(TYPE_COMPRESSED);
    chunk.staging = 1'b1;
    chunk.finish();
    run_chunk("empty compressed, staging", chunk);

    // One byte
    chunk = random_uncompressed(1);
    run_chunk("1-byte uncompressed", chunk);
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(1);
    chunk.finish();
    run_chunk("1-byte compressed", chunk);

    // Payload ends exactly on a beat, and one byte past it
    chunk = random_uncompressed(128);
    run_chunk("128-byte uncompressed", chunk);
    chunk = random_uncompressed(129);
    chunk.staging = 1'b1;
    run_chunk("129-byte uncompressed", chunk);

    // Full window, both types and both modes
    for (int staging = 0; staging < 2; staging++) begin
      chunk = random_uncompressed(WINDOW_BYTES);
      chunk.staging = staging;
      run_chunk("65536-byte uncompressed", chunk);
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(WINDOW_BYTES - 4096, 2);
      while (!chunk.failed && chunk.produced.size() < WINDOW_BYTES) begin
        chunk.copy(60000 - chunk.produced.size() % 1000, 64, chunk.produced.size() % 3 == 0 ? 4 : 2);
      end
      chunk.staging = staging;
      chunk.finish();
      if (chunk.produced.size() != WINDOW_BYTES) fail("corner chunk size");
      run_chunk("65536-byte compressed", chunk);
    end

    // Chunks back to back with no gap
    for (int index = 0; index < 6; index++) begin
      chunk = random_compressed($urandom_range(2000, 1));
      chunk.staging = index[0];
      send_chunk(chunk);
    end
    wait_idle("back to back");

    run_cases();
  endtask

  task automatic test_offsets();
    int offsets[14] = '{1, 2, 3, 4, 8, 15, 16, 17, 32, 33, 48, 64, 80, 96};
    snappy_chunk chunk;
    foreach (offsets[index]) begin
      real rate;
      chunk = offset_run(offsets[index], 16384);
      chunk.staging = 1'b1;
      first_beat_cycle = -1;
      run_chunk($sformatf("offset %0d", offsets[index]), chunk);
      rate = 16384.0 / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("offset %0d: 16384 bytes in %0d cycles, %0.2f bytes per cycle, %0.2f per offset",
               offsets[index], last_beat_cycle - first_beat_cycle + 1, rate, rate / PARSE_WIDTH);

      // Copies at every offset run at the full rate of PARSE_WIDTH bytes a cycle
      if (rate < 0.95 * PARSE_WIDTH) begin
        fail($sformatf("offset %0d: %0.2f bytes per cycle, below the full rate of %0d", offsets[index], rate, PARSE_WIDTH));
      end
    end

    // Each beat opens with a copy of the bytes just before it and then a
    // literal, and the beats come at a fixed spacing, so that the copy
    // follows the literal after every possible gap in the pipeline
    for (int spacing = BEAT_BYTES / PARSE_WIDTH - 1; spacing < BEAT_BYTES / PARSE_WIDTH + 11; spacing++) begin
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(60, 1);
      for (int index = 0; index < 100; index++) begin
        chunk.copy($urandom_range(24, 1), $urandom_range(20, 1), 2);
        chunk.literal(60);
      end
      chunk.finish();
      if (chunk.preamble_length != 2) fail("spaced copies: bench chunk");
      feed_spacing = spacing;
      run_chunk($sformatf("copies behind input gaps of %0d cycles", spacing), chunk);
    end
    feed_spacing = 0;

    // Records of 32 bytes at offsets from 16 to 96, interleaved
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(100);
    while (!chunk.failed && chunk.produced.size() < 16384) begin
      chunk.copy(16 + 16 * $urandom_range(5, 0) + $urandom_range(1, 0), 32, 2);
    end
    chunk.staging = 1'b1;
    chunk.finish();
    first_beat_cycle = -1;
    run_chunk("record copies", chunk);
    $display("record copies: %0d bytes in %0d cycles, %0.2f bytes per cycle", chunk.produced.size(),
             last_beat_cycle - first_beat_cycle + 1, real'(chunk.produced.size()) / real'(last_beat_cycle - first_beat_cycle + 1));
    run_cases();
  endtask

  // A run of offset-16 copies to 30,000 bytes, then literals mixed with
  // one-byte copies, so that the input runs far ahead of the output
  function automatic snappy_chunk slow_tail_chunk();
    snappy_chunk chunk;
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(16);
    while (!chunk.failed && chunk.produced.size() < 30000) chunk.copy(16, 64, 2);
    while (!chunk.failed && chunk.produced.size() + 205 <= WINDOW_BYTES) begin
      chunk.literal(200, 1);
      for (int index = 0; index < 5; index++) chunk.copy(3000 + index, 1, 4);
    end
    chunk.literal(WINDOW_BYTES - chunk.produced.size());
    chunk.finish();
    return chunk;
  endfunction

  // Pairs of a 61-byte literal and a 4-byte copy at offset 2,048 or more
  // after a null run, the worst input surplus of the reference encoder
  function automatic snappy_chunk pair_tail_chunk(int null_run);
    snappy_chunk chunk;
    byte_queue_t zero;
    chunk = new(TYPE_COMPRESSED);
    zero.push_back(8'h00);
    chunk.literal_bytes(zero);
    while (!chunk.failed && chunk.produced.size() + 64 <= null_run) chunk.copy(1, 64, 2);
    chunk.literal(4100 - chunk.produced.size() % 2048);
    while (!chunk.failed && chunk.produced.size() + 65 <= WINDOW_BYTES) begin
      chunk.literal(61);
      chunk.copy(2048 + $urandom_range(2000, 0), 4, 2);
    end
    chunk.literal(WINDOW_BYTES - chunk.produced.size());
    chunk.finish();
    return chunk;
  endfunction

  // Copies that read the window while the rest of the chunk is still being
  // staged, so that copy reads and read-backs meet staging writes in one
  // bank group. The staging write goes ahead and the read waits: every byte
  // is exact and the chunk still gets one credit a cycle.
  task automatic staging_against_reads();
    for (int run = 0; run < 3; run++) begin
      snappy_chunk chunk;
      longint descriptor;
      int data_beats;
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(320 + 16 * run, 2);
      for (int index = 0; index < 200; index++) begin
        chunk.copy(300 + $urandom_range(chunk.produced.size() - 300, 0), 64 - run, 2);
      end
      chunk.literal(40000, 2);
      chunk.staging = 1'b1;
      chunk.finish();
      chunk.apply_staging_rule();
      if (chunk.result_status() != 3'b000) fail("staging against reads: bench chunk overruns by the staging rule");
      data_beats = (chunk.payload.size() + BEAT_BYTES - 1) / BEAT_BYTES;
      clear_events();
      run_chunk($sformatf("copy reads against staging writes, run %0d", run), chunk);
      descriptor = descriptor_cycles[0];
      if (credit_cycles.size() != data_beats) begin
        fail($sformatf("copy reads against staging writes: %0d credits for %0d data beats", credit_cycles.size(), data_beats));
      end
      foreach (credit_cycles[beat]) begin
        check_count($sformatf("copy reads against staging writes, run %0d: descriptor to in_credit %0d", run, beat),
                    credit_cycles[beat] - descriptor, CREDIT_DELAY + beat);
      end
      $display("copy reads against staging writes, run %0d: %0d payload bytes, %0d output bytes in %0d cycles", run,
               chunk.payload.size(), chunk.produced.size(), beat_cycles[beat_cycles.size() - 1] - descriptor);
    end
  endtask

  task automatic test_staging();
    snappy_chunk chunk;
    snappy_chunk other;

    staging_against_reads();

    // Reference-encoder tails at the bound decode exactly with staging
    for (int run = 0; run < 2; run++) begin
      chunk = pair_tail_chunk(run == 0 ? 0 : 20000);
      chunk.staging = 1'b1;
      chunk.apply_staging_rule();
      $display("pair tail after a %0d-byte null run: %0d payload bytes, status %03b by the staging rule",
               run == 0 ? 0 : 20000, chunk.payload.size(), chunk.result_status());
      if (chunk.result_status() != 3'b000) fail("pair tail chunk overruns by the staging rule");
      run_chunk("pair tail, staging on", chunk);
    end

    // Copies from the last two output lines, which are still held in flops,
    // run at the full rate while the rest of the chunk is being staged
    for (int run = 0; run < 2; run++) begin
      real rate;
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(32);
      for (int index = 0; index < 100; index++) chunk.copy(16 + $urandom_range(16, 0), 64, 2);
      chunk.literal(40000 + 1000 * run, 2);
      chunk.staging = 1'b1;
      chunk.finish();
      chunk.apply_staging_rule();
      send_chunk(chunk);
      beat_cycles.delete();
      wait_idle("copies during staging");
      rate = real'(100 * BEAT_BYTES) / real'(beat_cycles[101] - beat_cycles[1]);
      $display("copies during staging: %0.2f bytes per cycle over 100 beats", rate);
      if (rate < 0.95 * PARSE_WIDTH) begin
        fail($sformatf("copies from lines held in flops: %0.2f bytes per cycle while staging, below the full rate of %0d", rate, PARSE_WIDTH));
      end
    end

    // Input ahead of output by more than the tail buffer: overrun with
    // staging, exact decode without
    chunk = slow_tail_chunk();
    other = chunk.clone();
    chunk.staging = 1'b1;
    chunk.apply_staging_rule();
    if (chunk.result_status() != STATUS_OVERRUN) fail("slow tail chunk does not overrun by the staging rule");
    $display("slow tail chunk: %0d payload bytes, %0d output bytes, overrun after %0d bytes",
             chunk.payload.size(), chunk.produced.size(), chunk.result_length());
    run_chunk("slow tail, staging on", chunk);
    other.staging = 1'b0;
    run_chunk("slow tail, staging off", other);

    // Same chunk with the input paused after 2,048 bytes
    other = chunk.clone();
    send_chunk(other);
    while (!(chunk_open && chunk_beats_sent >= 32)) @(negedge core_clk);
    feed_paused = 1'b1;
    repeat (5000) @(negedge core_clk);
    feed_paused = 1'b0;
    wait_idle("slow tail, staging on, input paused");

    // Random gaps on the same chunk
    other = chunk.clone();
    feed_gap_percent = 70;
    run_chunk("slow tail, staging on, random input gaps", other);
    feed_gap_percent = 0;

    // Overrun found before an abort beat arrives keeps its status and bytes
    other = chunk.clone();
    other.abort_after(200);
    if (other.result_status() != STATUS_OVERRUN || other.abort_prefix) fail("slow tail abort: bench chunk");
    send_chunk(other, 1'b1);
    while (feed.size() > 1) @(negedge core_clk);
    repeat (6000) @(negedge core_clk);
    hold_release = 1'b1;
    wait_idle("slow tail, staging on, abort after the overrun");

    run_cases();
  endtask

  task automatic test_errors();
    snappy_chunk chunk;
    snappy_chunk good;

    // Preamble of six bytes
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(10);
    chunk.finish(-1, '{8'h8A, 8'h80, 8'h80, 8'h80, 8'h80, 8'h00});
    chunk.mark_error(STATUS_FORMAT);
    chunk.good_length = 0;
    error_then_good("preamble of six bytes", chunk);

    // Preamble above the window
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(100);
    chunk.finish(65537);
    chunk.mark_error(STATUS_FORMAT);
    chunk.good_length = 0;
    error_then_good("preamble 65537", chunk);

    // Uncompressed payload above the window
    chunk = random_uncompressed(65537);
    chunk.check_uncompressed_length();
    error_then_good("uncompressed payload 65537", chunk);

    // Copy offset 0 and beyond the bytes produced
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(40);
    chunk.copy(8, 20, 2);
    chunk.copy(0, 8, 2);
    chunk.literal(10);
    chunk.finish(78);
    error_then_good("copy offset 0", chunk);

    chunk = new(TYPE_COMPRESSED);
    chunk.literal(100);
    chunk.copy(101, 10, 2);
    chunk.finish(110);
    error_then_good("copy offset past the output", chunk);

    chunk = new(TYPE_COMPRESSED);
    chunk.literal(3);
    chunk.copy(4, 4, 1);
    chunk.finish(7);
    error_then_good("one-byte offset copy past the output", chunk);

    // Tag and literal past the payload end
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(50);
    chunk.mark_error(STATUS_FORMAT);
    chunk.raw('{8'h02 | (8'd9 << 2), 8'h10});
    chunk.finish(60);
    error_then_good("copy tag cut by the payload end", chunk);

    chunk = new(TYPE_COMPRESSED);
    chunk.literal(50);
    chunk.mark_error(STATUS_FORMAT);
    chunk.raw('{8'd99 << 2, 8'h11, 8'h22, 8'h33});
    chunk.finish(150);
    error_then_good("literal past the payload end", chunk);

    chunk = new(TYPE_COMPRESSED);
    chunk.literal(50);
    chunk.mark_error(STATUS_FORMAT);
    chunk.raw('{8'hF4, 8'h10});
    chunk.finish(70);
    error_then_good("literal length bytes cut by the payload end", chunk);

    // Tags cut by the payload end behind long copies, so that the window
    // waits in the parse pipeline, at every alignment to the payload end.
    // The bytes past the end would make a valid copy if they were taken.
    for (int lead = 0; lead < 2 * PARSE_WIDTH; lead++) begin
      for (int cut = 0; cut < 4; cut++) begin
        byte_queue_t tag;
        chunk = new(TYPE_COMPRESSED);
        chunk.literal(40 + lead);
        for (int index = 0; index < 8; index++) chunk.copy(1 + index, 64, 2);
        chunk.mark_error(STATUS_FORMAT);
        case (cut)
          0: tag = '{8'h02 | (8'd3 << 2)};
          1: tag = '{8'h02 | (8'd3 << 2), 8'h01};
          2: tag = '{8'h03 | (8'd3 << 2), 8'h01, 8'h00};
          default: tag = '{8'h03 | (8'd3 << 2), 8'h01, 8'h00, 8'h00};
        endcase
        chunk.raw(tag);
        chunk.pad = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        chunk.finish(chunk.produced.size() + 100);
        send_chunk(chunk);
      end
      if (lead % 4 == 3) wait_idle("tags cut by the payload end");
    end
    wait_idle("tags cut by the payload end");

    // A literal whose three length bytes give a length above the window
    // (bit 19 set), at every window offset
    for (int lead = 0; lead < PARSE_WIDTH; lead++) begin
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(40 + lead);
      chunk.mark_error(STATUS_FORMAT);
      chunk.raw('{8'hF8, 8'h09, 8'h00, 8'h08});
      for (int filler = 0; filler < 12; filler++) chunk.raw('{8'h10});
      chunk.finish(chunk.produced.size() + 100);
      send_chunk(chunk);
    end
    wait_idle("literal lengths above the window");

    // The same in payloads above 256 KiB, where the payload end is beyond
    // the range of the literal end and only the length itself fails
    for (int lead = 0; lead < PARSE_WIDTH; lead++) begin
      byte_queue_t filler;
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(40 + lead);
      chunk.mark_error(STATUS_FORMAT);
      chunk.raw('{8'hF8, 8'h09, 8'h00, 8'h08});
      for (int index = 0; index < 270000; index++) filler.push_back(8'h10);
      chunk.raw(filler);
      chunk.finish(chunk.produced.size() + 100);
      send_chunk(chunk);
      wait_idle("literal length above the window in a long payload");
    end

    // Output shorter and longer than the preamble
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(64);
    chunk.copy(64, 64, 2);
    chunk.finish(129);
    chunk.mark_error(STATUS_FORMAT);
    error_then_good("output shorter than the preamble", chunk);

    chunk = new(TYPE_COMPRESSED);
    chunk.literal(64);
    chunk.copy(64, 64, 2);
    chunk.finish(127);
    chunk.mark_error(STATUS_FORMAT);
    error_then_good("output longer than the preamble", chunk);

    // Preamble cut by the payload end, and a payload with no preamble
    chunk = new(TYPE_COMPRESSED);
    chunk.finish(-1, '{8'h80});
    chunk.mark_error(STATUS_FORMAT);
    error_then_good("preamble cut by the payload end", chunk);
    chunk = new(TYPE_COMPRESSED);
    chunk.mark_error(STATUS_FORMAT);
    chunk.payload.delete();
    chunk.stored_crc = 32'hA282EAD8;
    error_then_good("compressed chunk of no payload", chunk);

    // Shortfall on whole beats: status on the beat of the last byte
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(100);
    chunk.copy(100, 28, 2);
    chunk.finish(200);
    error_then_good("output short of the preamble on a whole beat", chunk);

    // Element errors on whole beats: status on an added empty beat
    chunk = new(TYPE_COMPRESSED);
    chunk.literal(64);
    chunk.copy(65, 8, 2);
    chunk.finish(72);
    error_then_good("copy offset error after a whole beat", chunk);

    // Empty chunks with a wrong stored CRC
    chunk = new(TYPE_UNCOMPRESSED);
    chunk.finish();
    chunk.corrupt_crc();
    error_then_good("empty uncompressed chunk, CRC error", chunk);
    chunk = new(TYPE_COMPRESSED);
    chunk.finish();
    chunk.corrupt_crc();
    error_then_good("empty compressed chunk, CRC error", chunk);

    // Stored CRC wrong
    chunk = random_compressed(3000);
    chunk.corrupt_crc();
    error_then_good("CRC error", chunk);
    chunk = random_uncompressed(100);
    chunk.corrupt_crc();
    chunk.staging = 1'b1;
    error_then_good("CRC error, uncompressed", chunk);

    // Abort before any data, inside a literal and between elements
    for (int staging = 0; staging < 2; staging++) begin
      chunk = random_compressed(5000);
      chunk.staging = staging;
      chunk.abort_after(0);
      error_then_good("abort before data", chunk);
      chunk = random_uncompressed(5000);
      chunk.staging = staging;
      chunk.abort_after(2);
      error_then_good("abort of uncompressed chunk after two beats", chunk);
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(30);
      chunk.copy(30, 60, 2);
      chunk.literal(200);
      chunk.copy(100, 50, 2);
      chunk.staging = staging;
      chunk.finish();
      chunk.abort_after(2);
      error_then_good("abort inside a literal", chunk);
      chunk = random_compressed(8000);
      chunk.staging = staging;
      chunk.abort_after(3);
      error_then_good("abort after three beats", chunk);
      chunk = new(TYPE_COMPRESSED);
      chunk.literal(300);
      for (int index = 0; index < 4; index++) chunk.copy(7, 50, 2);
      chunk.copy(0, 10, 2);
      chunk.literal(2000);
      chunk.finish(2510);
      if (chunk.result_length() != 500) fail("abort after a copy offset error: bench chunk");
      chunk.staging = staging;
      chunk.abort_after(chunk.payload.size() / BEAT_BYTES);
      error_then_good("abort after a copy offset error", chunk);
    end

    run_cases();
  endtask

  task automatic error_then_good(string what, snappy_chunk chunk);
    snappy_chunk good;
    $display("%s: expecting status %03b after %0d bytes", what, chunk.result_status(), chunk.result_length());
    send_chunk(chunk);
    good = random_compressed(700);
    good.staging = chunk.staging;
    send_chunk(good);
    wait_idle(what);
  endtask

  task automatic test_backpressure();
    snappy_chunk chunk;
    for (int mode = 1; mode < 3; mode++) begin
      ready_mode = mode;
      ready_percent = 30;
      feed_gap_percent = 20 * mode;
      for (int index = 0; index < 40; index++) begin
        if (index % 4 == 3) chunk = random_uncompressed($urandom_range(3000, 0));
        else chunk = random_compressed($urandom_range(6000, 1));
        chunk.staging = $urandom_range(1, 0);
        send_chunk(chunk);
      end
      wait_idle("random out_ready");
    end
    feed_gap_percent = 0;

    // Chunks that end on a whole beat, the last beat waiting for out_ready
    // behind the one before it
    for (int index = 0; index < 48; index++) begin
      int length;
      ready_mode = 1 + index % 2;
      ready_percent = 20 + 10 * (index % 6);
      length = BEAT_BYTES * $urandom_range(24, 1);
      case (index % 4)
        0: chunk = random_uncompressed(length);
        1: chunk = random_compressed(length);
        2: begin
          chunk = new(TYPE_COMPRESSED);
          chunk.literal(length - 8);
          chunk.copy($urandom_range(8, 1), 8, 2);
          chunk.finish();
        end
        default: begin
          chunk = new(TYPE_COMPRESSED);
          chunk.literal(length - 1);
          chunk.literal(1);
          chunk.finish();
        end
      endcase
      chunk.staging = index[2];
      send_chunk(chunk);
    end
    wait_idle("chunks ending on a whole beat");

    // Enable dropped in mid-chunk: the chunk completes, no free until it rises
    ready_mode = 1;
    ready_percent = 60;
    chunk = random_compressed(4000);
    send_chunk(chunk);
    chunk = random_compressed(300);
    send_chunk(chunk);
    while (!chunk_open) @(negedge core_clk);
    repeat (5) @(negedge core_clk);
    cfg_enable = 1'b0;
    while (chunk_open) @(negedge core_clk);
    repeat (100) @(negedge core_clk);
    if (free_flag) fail("in_free given while cfg_enable was low");
    cfg_enable = 1'b1;
    expect_free = 1'b1;
    free_deadline = cycle + 4;
    wait_idle("cfg_enable low in mid-chunk");

    // Descriptor sent after in_free although cfg_enable fell since
    while (!free_flag) @(negedge core_clk);
    cfg_enable = 1'b0;
    late_descriptor = 1'b1;
    chunk = random_compressed(2500);
    run_chunk_disabled("descriptor after cfg_enable fell", chunk);
    late_descriptor = 1'b0;
    cfg_enable = 1'b1;
    expect_free = 1'b1;
    free_deadline = cycle + 4;
    repeat (10) @(negedge core_clk);
    ready_mode = 0;
    run_cases();
  endtask

  task automatic test_reset();
    snappy_chunk chunk;

    // From random inputs with no reset, then the first descriptor at once
    for (int round = 0; round < 6; round++) begin
      int length;
      longint released;
      length = RESET_CYCLES + ((round == 5) ? $urandom_range(40, 1) : 0);
      apply_reset(length, 1'b1);
      released = cycle;
      while (!free_flag) @(negedge core_clk);
      $display("reset round %0d: %0d cycles with random inputs, in_free %0d cycles after the pin rose, descriptor in the next cycle",
               round, length, cycle - released - 1);
      chunk = random_compressed(2000);
      chunk.staging = round[0];
      run_chunk("first chunk after reset", chunk);

      // Mid-traffic, at a random point, random inputs during reset
      for (int index = 0; index < 4; index++) begin
        chunk = random_compressed($urandom_range(5000, 500));
        chunk.staging = $urandom_range(1, 0);
        send_chunk(chunk);
      end
      ready_mode = 1;
      ready_percent = 50;
      for (int wait_cycles = $urandom_range(1500, 10); wait_cycles > 0 && egress.outstanding() > 1; wait_cycles--) begin
        @(negedge core_clk);
      end
      ready_mode = 0;
      $display("reset round %0d: traffic cut with %0d chunks outstanding", round, egress.outstanding());
    end
    apply_reset(RESET_CYCLES, 1'b0);
    chunk = random_compressed(3000);
    chunk.staging = 1'b1;
    run_chunk("chunk after mid-traffic reset", chunk);
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "corners";
    end
    $display("engine_tb: test %s, period %0.4f ns, PARSE_WIDTH %0d", test_name, period_ns, PARSE_WIDTH);

    if (test_name == "reset") begin
      random_start($urandom_range(200, 20));
    end
    apply_reset(RESET_CYCLES, 1'b0);

    case (test_name)
      "copy_latency": test_copy_latency();
      "corners":      test_corners();
      "offsets":      test_offsets();
      "staging":      test_staging();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "cycles":       test_cycles();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test");
    $display("%s: %0d chunks, %0d beats, %0d bytes checked in %0d cycles",
             test_name, egress.chunks_done, egress.beats_done, egress.bytes_done, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
