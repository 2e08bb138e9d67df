// Bench of the capture partition alone, judged at its ports.
// The capture time is an input of tcf_part, so this bench makes a long evt_ready stall pass in a few cycles:
// it holds events with hd_pop low, steps cap_time by 2^16 a cycle until the hold register trails the live
// watermark far enough for a mark of the head stage, and then captures fresh events beside the old ones while
// the partition drains, first with rare pops and then with a pop in every cycle.
//   +test=mark        events on three banks at the mark, the third bank empty, hd_pop low through the steps
//   +test=mark_busy   every bank busy, pops until shortly before the steps
//   +test=mark_near   steps up to a few cycles short of the mark, then pops and upper-bank edges beside it
//   +seed=N           event counts, skews, masks and pop pattern

`timescale 1ns / 1ps

module tcf_part_tb;

  // Latency bound L at STAGE_DEPTH 2 (specification, Release latency)
  localparam int LATENCY = 20;
  localparam int WINDOW = 24;
  localparam int SPACING = 8;
  localparam int TIME_STEP = 1 << 16;
  localparam int STEP_CYCLES = 20;
  localparam int QUIET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int OLD_GAP_CYCLES = 3;
  localparam int NEAR_LEAD = 8;
  localparam int NEAR_AFTER = 6;

  // When an event was made: held at the mark, made after it, or made within a few cycles of it
  localparam int MADE_BEFORE = 0;
  localparam int MADE_AFTER = 1;
  localparam int MADE_AT = 2;

  typedef struct {
    logic [23:0] stamp;
    logic [7:0]  mask;
    logic        level;
    int          made_as;
    int          made;
  } event_t;

  // Plusargs
  real   period_ns;
  string test_name;
  int    seed;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [3:0]   scan_out;
  logic [127:0] smp_data;
  logic         smp_valid;
  logic         hd_valid;
  logic [37:0]  hd_data;
  logic [23:0]  hd_wm;
  logic         hd_old;
  logic         hd_active;
  logic         hd_pop;
  logic [127:0] cfg_skew;
  logic [15:0]  cfg_enable;
  logic [7:0]   cfg_window;
  logic [20:0]  cap_time;
  logic [15:0]  ovf_pulse;

  tcf_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .hd_valid  (hd_valid),
    .hd_data   (hd_data),
    .hd_wm     (hd_wm),
    .hd_old    (hd_old),
    .hd_active (hd_active),
    .hd_pop    (hd_pop),
    .cfg_skew  (cfg_skew),
    .cfg_enable(cfg_enable),
    .cfg_window(cfg_window),
    .cap_time  (cap_time),
    .ovf_pulse (ovf_pulse)
  );

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Watchdog
  int edges_seen = 0;

  always @(posedge clk) begin
    edges_seen <= edges_seen + 1;
    if (edges_seen > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
  end

  // Failure
  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", tick_count, message);
    $error("%s", message);
    $finish;
  endfunction

  // Timestamp compares modulo 2^24 (specification, Merge and ordering, Head stage and watermark)
  function automatic bit later(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return difference != 24'd0 && difference[23] == 1'b0;
  endfunction

  function automatic bit ahead(input logic [23:0] a, input logic [23:0] watermark);
    logic [23:0] difference;
    difference = a - watermark;
    return difference != 24'd0 && difference[23:22] == 2'd0;
  endfunction

  function automatic logic [23:0] live_watermark(input logic [20:0] time_value);
    return {time_value, 3'd0} - 24'(8 * LATENCY + WINDOW);
  endfunction

  // Model
  event_t      expected[16][$];
  logic [7:0]  skew[16];
  logic        last_sample[16];
  int          made_count;
  int          delivered_count;
  int          old_left;
  int          old_gap;
  int          old_gap_most;
  int          capture_as;
  bit          left_fresh[16];

  // Stimulus state
  int          tick_count;
  logic [20:0] time_next;
  int          time_step;
  logic [20:0] time_at[WATCHDOG_CYCLES + 8];

  // What the last observation showed
  bit          shown_valid;
  logic [37:0] shown_data;
  bit          shown_old;
  bit          shown_popped;
  logic [23:0] shown_wm;
  bit          fresh_seen;
  logic [23:0] fresh_last;
  bit          mark_seen;
  int          mark_tick;
  int          step_start;
  int          step_end;

  // A word with at least one transition against the last sample
  function automatic logic [7:0] edge_word(input logic last);
    logic [7:0] word;
    do begin
      word = 8'($urandom);
    end while (word == {8{last}});
    return word;
  endfunction

  function automatic int first_edge(input logic [7:0] mask);
    for (int i = 0; i < 8; i++) begin
      if (mask[i])
        return i;
    end
    return 0;
  endfunction

  // Observe the ports after a rising edge
  function automatic void observe();
    logic [3:0]  channel;
    event_t      head;
    bit          appeared;
    bit          fresh;
    logic [23:0] bound;

    if (scan_out != 4'd0)
      fail("scan_out not low");
    if (ovf_pulse != 16'd0)
      fail($sformatf("ovf_pulse %h with no drop expected", ovf_pulse));
    if (tick_count >= 1 && hd_active !== 1'b1)
      fail("hd_active low after reset");
    if (hd_valid !== 1'b0 && hd_valid !== 1'b1)
      fail("hd_valid unknown");

    // Held heads
    if (shown_valid && !shown_popped) begin
      if (!hd_valid)
        fail("hd_valid fell with no pop");
      if (hd_data !== shown_data)
        fail($sformatf("hd_data changed from %h to %h with no pop", shown_data, hd_data));
      if (shown_old && !hd_old)
        fail("hd_old fell with no pop");
    end

    // Mark
    if (hd_valid && hd_old && !mark_seen) begin
      mark_seen = 1;
      mark_tick = tick_count;
      old_left = 0;
      for (int c = 0; c < 16; c++) begin
        foreach (expected[c][i])
          if (expected[c][i].made_as == MADE_BEFORE)
            old_left++;
      end
      fresh_seen = 0;
      if (tick_count < step_start || tick_count > step_end + QUIET_CYCLES)
        fail($sformatf("mark outside the cycles %0d to %0d in which it is due", step_start,
                       step_end + QUIET_CYCLES));
    end

    // Old events are due at once: a gap only while the next old event is still read from its queue, which
    // shares the read port with fresh events
    if (mark_seen && old_left != 0 && !hd_valid) begin
      old_gap++;
      if (old_gap > old_gap_most)
        old_gap_most = old_gap;
      if (old_gap > OLD_GAP_CYCLES)
        fail($sformatf("hd_valid low for %0d cycles with %0d old events held", old_gap, old_left));
    end else begin
      old_gap = 0;
    end

    // A new head
    appeared = hd_valid && (!shown_valid || shown_popped);
    if (appeared) begin
      channel = hd_data[35:32];
      if (expected[channel].size() == 0)
        fail($sformatf("event %h of channel %0d not made", hd_data, channel));
      head = expected[channel][0];
      if (hd_data[23:0] !== head.stamp || hd_data[31:24] !== head.mask || hd_data[36] !== head.level ||
          hd_data[37] !== 1'b0)
        fail($sformatf("channel %0d: hd_data %h, expected timestamp %h mask %h level %0d lost 0", channel,
                       hd_data, head.stamp, head.mask, head.level));
      fresh = !mark_seen || head.made_as == MADE_AFTER || (head.made_as == MADE_AT && !hd_old);
      if (fresh) begin
        // Released only when not later than wm_live of the cycle before: cap_time of three edges earlier
        bound = live_watermark(time_at[tick_count - 4]);
        if (ahead(head.stamp, bound))
          fail($sformatf("channel %0d: timestamp %h shown ahead of the watermark %h", channel, head.stamp,
                         bound));
        if (later(shown_wm, head.stamp))
          fail($sformatf("channel %0d: timestamp %h earlier than the hd_wm %h shown before it", channel,
                         head.stamp, shown_wm));
      end
      // Time order among the events made before the mark that leave before it, and among those made after it
      if (fresh) begin
        if (fresh_seen && later(fresh_last, head.stamp))
          fail($sformatf("channel %0d: fresh timestamp %h after %h", channel, head.stamp, fresh_last));
        fresh_seen = 1;
        fresh_last = head.stamp;
      end
    end

    shown_valid = hd_valid;
    shown_data = hd_data;
    shown_old = hd_old;
    shown_wm = hd_wm;
  endfunction

  // Drive the ports for the next rising edge
  function automatic void drive(input logic [15:0] edges, input bit pop_wanted);
    logic [7:0] word;
    logic [7:0] mask;
    event_t     made;
    int         channel;

    smp_valid = 1'b1;
    for (int c = 0; c < 16; c++) begin
      if (edges[c]) begin
        word = edge_word(last_sample[c]);
        mask = word ^ {word[6:0], last_sample[c]};
        made.mask = mask;
        made.level = !word[first_edge(mask)];
        made.stamp = {time_next, 3'd0} + 24'(first_edge(mask)) + {{16{skew[c][7]}}, skew[c]};
        made.made_as = capture_as;
        made.made = tick_count;
        expected[c].push_back(made);
        made_count++;
        last_sample[c] = word[7];
      end else begin
        word = {8{last_sample[c]}};
      end
      smp_data[8*c +: 8] = word;
    end

    cap_time = time_next;
    time_at[tick_count] = time_next;
    time_next = time_next + 21'(time_step);

    // Pop
    hd_pop = pop_wanted && hd_valid;
    shown_popped = hd_pop;
    if (hd_pop) begin
      channel = int'(hd_data[35:32]);
      made = expected[channel].pop_front();
      // Old exactly when held at the mark; of the events made beside the mark, those of a channel leave old
      // and then fresh
      if (made.made_as == MADE_AT) begin
        if (hd_old && left_fresh[channel])
          fail($sformatf("channel %0d: timestamp %h made at cycle %0d leaves old after a fresh one", channel,
                         made.stamp, made.made));
      end else if (hd_old !== (made.made_as == MADE_BEFORE && mark_seen)) begin
        fail($sformatf("channel %0d: timestamp %h made at cycle %0d leaves with hd_old %0d", channel,
                       made.stamp, made.made, hd_old));
      end
      if (mark_seen && !hd_old)
        left_fresh[channel] = 1;
      delivered_count++;
      if (made.made_as == MADE_BEFORE && mark_seen)
        old_left--;
      // Once the partition is empty, the order starts afresh
      if (made_count == delivered_count)
        fresh_seen = 0;
    end
  endfunction

  task automatic tick(input logic [15:0] edges, input bit pop_wanted);
    @(negedge clk);
    observe();
    drive(edges, pop_wanted);
    tick_count++;
  endtask

  // Edges for counts[c] events per channel, each channel at least SPACING cycles apart, one edge per bank
  // and cycle so that no staging FIFO overflows
  task automatic capture(input int counts[16], input int pop_period);
    int left[16];
    int since[16];
    int total;
    logic [15:0] edges;
    logic [3:0]  bank_used;
    int          start;

    left = counts;
    total = 0;
    for (int c = 0; c < 16; c++) begin
      total += counts[c];
      since[c] = SPACING;
    end
    while (total != 0) begin
      edges = '0;
      bank_used = '0;
      start = $urandom_range(15);
      for (int k = 0; k < 16; k++) begin
        int c;
        c = (start + k) % 16;
        if (left[c] != 0 && since[c] >= SPACING && !bank_used[c / 4] && $urandom_range(3) != 0) begin
          edges[c] = 1'b1;
          bank_used[c / 4] = 1'b1;
          left[c]--;
          total--;
          since[c] = 0;
        end else begin
          since[c]++;
        end
      end
      tick(edges, pop_period != 0 && $urandom_range(pop_period - 1) == 0);
    end
  endtask

  task automatic idle(input int cycles, input int pop_period);
    repeat (cycles)
      tick('0, pop_period != 0 && $urandom_range(pop_period - 1) == 0);
  endtask

  // Scenario
  int before_mark[16];
  int after_mark[16];
  int busy_pop;
  bit near_mark;
  int near_pop;
  logic [20:0] mark_time;
  int last_edge[16];
  logic [15:0] edges;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "mark";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Counts held at the mark: queues beyond the head buffers (5 and more), the end of the old events at a
    // queue index with bit 3 set (24) and clear (16 to 23), and old events in the head buffers alone (2 and 3).
    // The third bank holds none at the mark and takes fresh events after it.
    if (test_name == "mark") begin
      before_mark = '{24, 20, 5, 2,  18, 20, 21, 17,  0, 0, 0, 0,  9, 6, 12, 3};
      after_mark  = '{ 6,  6, 3, 2,   4,  3,  4,  3,  3, 2, 2, 1,  3, 3, 2, 2};
      busy_pop = 0;
    end else if (test_name == "mark_busy") begin
      for (int c = 0; c < 16; c++) begin
        before_mark[c] = 2 + $urandom_range(14);
        after_mark[c] = $urandom_range(5);
      end
      busy_pop = 2;
    end else if (test_name == "mark_near") begin
      for (int c = 0; c < 16; c++) begin
        before_mark[c] = 2 + $urandom_range(8);
        after_mark[c] = $urandom_range(4);
      end
      busy_pop = 2;
      near_mark = 1;
      if (!$value$plusargs("near_pop=%d", near_pop))
        near_pop = 1;
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    // Reset, configuration and a quiet start
    rst_n = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    hd_pop = 1'b0;
    cfg_enable = '0;
    cfg_window = 8'(WINDOW);
    for (int c = 0; c < 16; c++) begin
      skew[c] = 8'($urandom_range(WINDOW + 60) - WINDOW);
      cfg_skew[8*c +: 8] = skew[c];
      last_sample[c] = 1'b0;
    end
    time_next = 21'($urandom);
    cap_time = time_next;
    time_step = 1;
    capture_as = MADE_BEFORE;
    step_start = WATCHDOG_CYCLES;
    step_end = WATCHDOG_CYCLES;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cfg_enable = 16'hffff;
    idle(12, 0);

    // Events held at the mark
    capture(before_mark, busy_pop);
    idle(50, busy_pop);
    idle(10, 0);
    if (made_count == delivered_count)
      fail("no event held before the mark");

    // Time passes by 2^16 cycles an edge. Apart from mark_near, no sample edges from here until QUIET_CYCLES
    // after the steps, so every event made so far is held at the mark and every later one is made after it.
    step_start = tick_count;
    step_end = tick_count + STEP_CYCLES;
    time_step = TIME_STEP;
    if (!near_mark) begin
      for (int i = 0; i < STEP_CYCLES + QUIET_CYCLES; i++) begin
        if (i == STEP_CYCLES)
          time_step = 1;
        tick('0, 1'b0);
      end
    end else begin
      // Steps up to a few cycles short of the lag of the mark, as the hold register shows at hd_wm, then a
      // count by 1 with pops and sample edges on the upper bank beside the mark. Those events may be
      // written before or after the mark, and are judged either way (MADE_AT).
      mark_time = 21'((({hd_wm[23:19], 19'd0} + (24'd18 << 19)) + 24'(8 * LATENCY + WINDOW) + 24'd7) >> 3);
      while (21'(mark_time - time_next) > 21'(TIME_STEP))
        tick('0, 1'b0);
      time_step = 1;
      time_next = mark_time - 21'(NEAR_LEAD);
      step_end = tick_count;
      capture_as = MADE_AT;
      for (int i = 0; i < NEAR_LEAD + NEAR_AFTER; i++) begin
        edges = '0;
        if ($urandom_range(3) != 0)
          edges[12 + $urandom_range(3)] = 1'b1;
        for (int c = 12; c < 16; c++)
          if (edges[c] && tick_count - last_edge[c] < 4)
            edges[c] = 1'b0;
        for (int c = 12; c < 16; c++)
          if (edges[c])
            last_edge[c] = tick_count;
        tick(edges, $urandom_range(near_pop) == 0);
      end
      capture_as = MADE_AFTER;
      idle(QUIET_CYCLES, 0);
    end
    if (!mark_seen)
      fail("no mark after the hold register fell 2^20 + 2^16 cycles behind");

    // Fresh events beside the old ones, rare pops then a pop in every cycle
    capture_as = MADE_AFTER;
    capture(after_mark, 3);
    idle(40, 4);
    while (made_count != delivered_count)
      tick('0, 1'b1);
    idle(20, 1);

    // Idle: nothing shown, hd_wm follows wm_live one cycle later
    if (hd_valid)
      fail("hd_valid high with every event delivered");
    if (hd_wm !== live_watermark(time_at[tick_count - 4]))
      fail($sformatf("idle hd_wm %h, expected %h", hd_wm, live_watermark(time_at[tick_count - 4])));

    $display("summary: test %s, seed %0d, %0d events made, %0d delivered, mark seen at cycle %0d", test_name,
             seed, made_count, delivered_count, mark_tick);
    $display("longest gap with old events held: %0d cycles", old_gap_most);
    $display("BENCH PASS");
    $finish;
  end

endmodule
