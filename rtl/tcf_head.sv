// Head stage: releases the partition's events in time order, one per cycle.
// Each bank's group stage moves its earliest eligible front into a two-entry group queue. Every cycle we release
// the earliest of the group heads that are due (not later than the watermark of the cycle before) into the
// output registers, which hold hd_data and one event behind it. hd_pop only selects the inputs of those two
// registers. The watermark hd_wm follows the capture time less the latency bound and the window, and holds the
// last released timestamp while a channel is pending or an eligible event still waits.
// When the hold register has trailed wm_live by 2^20 + 2^16 cycles, events have waited that long for hd_pop, and
// we mark every event that the partition holds as old before a timestamp can wrap past the watermark. An old event
// counts as eligible, due and not later than any watermark (hd_old), leaves ahead of the fresh ones in any order,
// and the hold register restarts from the watermark of the mark.

module tcf_head #(
  parameter int LATENCY = 28
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [20:0]       cap_time,
  input  logic [7:0]        window,
  input  logic [15:0]       front_valid,
  input  logic [15:0][33:0] front_event,
  input  logic [15:0]       front_old,
  output logic              mark_old,
  input  logic [15:0]       pending,
  output logic [15:0]       pop,
  output logic [15:0]       head_holds,
  input  logic              hd_pop,
  output logic              hd_valid,
  output logic [37:0]       hd_data,
  output logic [23:0]       hd_wm,
  output logic              hd_old,
  output logic              hd_active
);

  localparam int TIMER_WIDTH = $clog2(LATENCY + 1);
  // The offset 8 * LATENCY + window must stay below 2^10, which holds up to LATENCY = 96
  localparam logic [9:0] LATENCY_SAMPLES = 10'(8 * LATENCY);

  // a is later than b when (a - b) mod 2^24 lies in 1 .. 2^23 - 1. Bit 23 of the difference is
  // a[23] ^ b[23] ^ borrow, where the borrow is a[22:0] < b[22:0]. We build that compare as a tree of
  // (below, equal) pairs, five levels deep, because synthesis otherwise chains it bit by bit.
  function automatic logic later(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] below;
    logic [31:0] equal;
    below = '0;
    equal = '1;
    for (int i = 0; i < 23; i++) begin
      below[i] = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        below[i] = below[i + span] || (equal[i + span] && below[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return (a != b) && ((a[23] ^ b[23]) == below[0]);
  endfunction

  logic        pending_any;
  logic        pending_last;
  logic [23:0] wm_live;
  logic [23:0] hold;
  logic        next_valid;
  logic [37:0] next_data;
  logic        next_old;

  assign pending_any = |pending;

  // Group stages
  logic [3:0]       take;
  logic [3:0]       group_valid;
  logic [3:0][35:0] group_event;
  logic [3:0]       group_due;
  logic [3:0]       group_eligible;
  logic [3:0]       group_old;
  logic [3:0]       eligible_front;
  logic [15:0]      group_holds;
  logic [15:0]      register_holds;

  for (genvar g = 0; g < 4; g++) begin : g_group
    tcf_group u_group (
      .clk            (clk),
      .rst_n          (rst_n),
      .front_valid    (front_valid[4*g +: 4]),
      .front_event    (front_event[4*g +: 4]),
      .front_old      (front_old[4*g +: 4]),
      .mark_old       (mark_old),
      .wm_live        (wm_live),
      .pending_any    (pending_any),
      .pop            (pop[4*g +: 4]),
      .eligible_front (eligible_front[g]),
      .take           (take[g]),
      .head_valid     (group_valid[g]),
      .head_event     (group_event[g]),
      .head_old       (group_old[g]),
      .head_due       (group_due[g]),
      .head_eligible  (group_eligible[g]),
      .queue_holds    (group_holds[4*g +: 4])
    );
  end

  // Channels with an event in the group queues or the two head registers
  always_comb begin
    register_holds = '0;
    if (hd_valid) begin
      register_holds[hd_data[35:32]] = 1'b1;
    end
    if (next_valid) begin
      register_holds[next_data[35:32]] = 1'b1;
    end
  end

  assign head_holds = group_holds | register_holds;

  // The lowest old queue head, else the earliest due one, lower group on ties, the lowest due group when the
  // relation has no winner. A head that is not due is later than every due one while all timestamps are close.
  logic [3:0][3:0] low_is_later;
  logic [3:0]      candidate;
  logic [3:0]      old_candidate;
  logic [3:0]      old_first;
  logic [3:0]      winner;
  logic [3:0]      first;
  logic [3:0]      pick;

  assign candidate = group_valid & group_due;
  assign old_candidate = candidate & group_old;

  always_comb begin
    low_is_later = '0;
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        low_is_later[low][high] = later(group_event[low][23:0], group_event[high][23:0]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] && (!candidate[j] || low_is_later[j][i]);
      end
      for (int j = i + 1; j < 4; j++) begin
        winner[i] = winner[i] && (!candidate[j] || !low_is_later[i][j]);
      end
      first[i] = candidate[i] && (candidate & ((4'd1 << i) - 4'd1)) == 4'd0;
      old_first[i] = old_candidate[i] && (old_candidate & ((4'd1 << i) - 4'd1)) == 4'd0;
    end
  end

  assign pick = (old_candidate != 4'd0) ? old_first : (winner != 4'd0) ? winner : first;

  // Release. A channel that stops pending shows its event one cycle before its group can move it, so the
  // release also waits for the cycle after the last pending one. Old events need not wait.
  logic        release_event;
  logic [35:0] pick_event;
  logic [1:0]  pick_group;
  logic [37:0] pick_data;
  logic        pick_old;

  assign release_event = |candidate && !next_valid && (|old_candidate || (!pending_any && !pending_last));
  assign take = release_event ? pick : 4'd0;

  always_comb begin
    pick_event = '0;
    pick_group = 2'd0;
    for (int g = 0; g < 4; g++) begin
      pick_event = pick_event | ({36{pick[g]}} & group_event[g]);
      pick_group = pick_group | ({2{pick[g]}} & 2'(g));
    end
  end

  assign pick_data = {pick_event[33:32], pick_group, pick_event[35:34], pick_event[31:0]};
  assign pick_old = |(pick & group_old);

  // Output registers. hd_pop arrives late, so it only picks between inputs that are ready before it. The two
  // inputs are kept as nets, because synthesis otherwise merges the hd_pop select into the pick multiplexer and
  // lengthens the path from hd_pop.
  (* keep *) logic [37:0] hd_data_stay;
  (* keep *) logic [37:0] hd_data_shift;
  logic        hd_valid_stay;
  logic        hd_valid_shift;
  logic        next_valid_stay;
  logic        hd_old_stay;
  logic        hd_old_shift;

  assign hd_data_stay = hd_valid ? hd_data : pick_data;
  assign hd_data_shift = next_valid ? next_data : pick_data;
  assign hd_valid_stay = hd_valid || release_event;
  assign hd_valid_shift = next_valid || release_event;
  assign next_valid_stay = next_valid || (hd_valid && release_event);
  assign hd_old_stay = hd_valid ? hd_old : pick_old;
  assign hd_old_shift = next_valid ? next_old : pick_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      hd_data <= '0;
      hd_old <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      hd_valid <= hd_pop ? hd_valid_shift : hd_valid_stay;
      hd_data <= hd_pop ? hd_data_shift : hd_data_stay;
      hd_old <= (hd_pop ? hd_old_shift : hd_old_stay) || mark_old;
      next_valid <= hd_pop ? 1'b0 : next_valid_stay;
    end
  end

  // The next register loads whenever it is free, and its valid flag tells whether that was a release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_data <= '0;
    end else if (hd_valid && !next_valid) begin
      next_data <= pick_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_old <= 1'b0;
    end else begin
      next_old <= ((hd_valid && !next_valid) ? pick_old : next_old) || mark_old;
    end
  end

  // Effective window, rises at once and falls LATENCY cycles after the last change
  logic [7:0]             window_effective;
  logic [7:0]             window_last;
  logic [TIMER_WIDTH-1:0] window_timer;
  logic [9:0]             wm_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_effective <= 8'd0;
      window_last <= 8'd0;
      window_timer <= '0;
      wm_offset <= LATENCY_SAMPLES;
    end else begin
      window_last <= window;
      if (window >= window_effective) begin
        window_effective <= window;
        window_timer <= '0;
      end else if (window != window_last) begin
        window_timer <= '0;
      end else if (window_timer == TIMER_WIDTH'(LATENCY)) begin
        window_effective <= window;
      end else begin
        window_timer <= window_timer + 1'b1;
      end
      wm_offset <= LATENCY_SAMPLES + {2'd0, window_effective};
    end
  end

  // Watermark and hold register. The offset is below 2^10, so the upper time bits only take the borrow
  // of the lower ten, and we prepare both values in parallel instead of one long subtraction.
  logic        waiting;
  logic [10:0] wm_lower;
  logic [13:0] wm_upper;

  assign wm_lower = {1'b0, cap_time[6:0], 3'b000} - {1'b0, wm_offset};
  assign wm_upper = wm_lower[10] ? cap_time[20:7] - 14'd1 : cap_time[20:7];

  // A group head that is later than wm_live only waits for the watermark, like a front, so it does not count
  assign waiting = |group_eligible || |eligible_front || hd_valid || next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_last <= 1'b0;
      wm_live <= '0;
      hd_wm <= '0;
    end else begin
      pending_last <= pending_any;
      wm_live <= {wm_upper, wm_lower[9:0]};
      if (pending_any || waiting) begin
        hd_wm <= hold;
      end else begin
        hd_wm <= wm_live;
      end
    end
  end

  // Mark. The difference of the top five bits is the lag in units of 2^19 samples, or one more, and 18 to 23 of
  // them put the lag between 2^20 + 2^16 and 1.5 * 2^20 cycles, past the 2^20 cycles of the ordered stall range
  // and short of the range where a fresh timestamp would read as ahead of the watermark. The lag grows by 8
  // samples a cycle, so the compare cannot step past that range. Only a waiting event keeps the hold register
  // from following wm_live, and the condition keeps out the cycle after reset, in which wm_live has left 0 and
  // the hold register not yet.
  logic [4:0] hold_lag;

  assign hold_lag = wm_live[23:19] - hold[23:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_old <= 1'b0;
    end else begin
      mark_old <= !mark_old && (pending_any || waiting) && hold_lag >= 5'd18 && hold_lag <= 5'd23;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (mark_old) begin
      hold <= wm_live;
    end else if (release_event && !pick_old) begin
      hold <= pick_event[23:0];
    end else if (!pending_any && !waiting) begin
      hold <= wm_live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_active <= 1'b0;
    end else begin
      hd_active <= 1'b1;
    end
  end

  // Checks
  // The reset is only a disable condition here
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) hd_pop |-> hd_valid);
  assert property (@(posedge clk) disable iff (!rst_n) next_valid |-> hd_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (pop & ~front_valid) == 16'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
