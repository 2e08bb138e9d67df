// Time-ordered merge of the four partition heads
//
// All six pairwise timestamp compares and the twelve head-against-watermark compares
// run in parallel on the partitions' head port registers. A two-round pick over the
// pairwise results (0 against 1, 2 against 3, then the two winners) always names one
// valid head, ties to the lower partition, and the head is popped in the same cycle
// when every other active partition either offers a head or shows a watermark that
// it is not ahead of. The event then enters a two-entry output stage whose registered
// has-room flag is the only part of it that the pick sees.
//
// The watermarks and active flags are registered here, next to the compares, so that
// only the heads cross the strip inside the loop. A watermark one cycle old is still
// a bound on every later offer of its partition, so the pick stays exact. For three
// cycles after a partition turns active its registered watermark is not yet its own,
// so it can hold back the others unless it offers a head.
//
// A head that its partition marks as old (hd_old) has waited through a long evt_ready
// stall. It counts as not later than any watermark, whatever its timestamp reads, and
// while any old head is offered the pick chooses among the old heads alone, so that
// the fresh heads keep their order among themselves. The watermark of a partition that still drains such a
// stall, held far behind the capture time, keeps the half-range compare and holds fresh
// heads back.
module tcf_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [20:0]      cap_time,
  input  logic [3:0]       hd_valid,
  input  logic [3:0][37:0] hd_data,
  input  logic [3:0][23:0] hd_wm,
  input  logic [3:0]       hd_old,
  input  logic [3:0]       hd_active,
  output logic [3:0]       hd_pop,
  output logic             evt_valid,
  output logic [39:0]      evt_data,
  input  logic             evt_ready
);

  // a is later than b when (a - b) mod 2^24 lies in 1 .. 2^23 - 1
  function automatic logic later(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return !difference[23] && (a != b);
  endfunction

  // a is ahead of the watermark w when (a - w) mod 2^24 lies in 1 .. 2^22 - 1, or in
  // 1 .. 2^23 - 1 when w is held behind the capture time. The borrow out of bits 21:0 is
  // built as a tree of (below, equal) pairs, because synthesis otherwise chains it.
  function automatic logic ahead(input logic [23:0] a, input logic [23:0] w, input logic held);
    logic [31:0] below;
    logic [31:0] equal;
    logic [1:0]  high;
    below = '0;
    equal = '1;
    for (int i = 0; i < 22; i++) begin
      below[i] = !a[i] && w[i];
      equal[i] = a[i] == w[i];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        below[i] = below[i + span] || (equal[i + span] && below[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    high = a[23:22] - w[23:22] - 2'(below[0]);
    return !high[1] && (held || !high[0]) && !(high == 2'b00 && equal[0]);
  endfunction

  logic [3:0]        offer;
  logic [3:0]        old_offer;
  logic [3:0]        contender;
  logic [3:0][23:0]  stamp;
  logic              later_01;
  logic              later_02;
  logic              later_03;
  logic              later_12;
  logic              later_13;
  logic              later_23;
  logic [3:0]        wm_far;
  logic [3:0][23:0]  wm_seen;
  logic [3:0]        wm_held;
  logic [3:0]        active_seen;
  logic [3:0][3:0]   wm_clear;
  logic [3:0]        others_clear;
  logic              low_valid;
  logic              high_valid;
  logic              low_takes_one;
  logic              high_takes_three;
  logic              low_later;
  logic              take_high;
  logic [3:0]        win;
  logic              has_room;
  logic [39:0]       incoming_data;
  logic              incoming_valid;
  logic              load_out;
  logic              skid_valid;
  logic [39:0]       skid_data;

  // heads, the old ones first
  assign offer = hd_valid & hd_active;
  assign old_offer = offer & hd_old;
  assign contender = (old_offer != 4'd0) ? old_offer : offer;

  for (genvar p = 0; p < 4; p++) begin : g_stamp
    assign stamp[p] = hd_data[p][23:0];
  end

  // pairwise compares
  assign later_01 = later(stamp[0], stamp[1]);
  assign later_02 = later(stamp[0], stamp[2]);
  assign later_03 = later(stamp[0], stamp[3]);
  assign later_12 = later(stamp[1], stamp[2]);
  assign later_13 = later(stamp[1], stamp[3]);
  assign later_23 = later(stamp[2], stamp[3]);

  // Watermarks held behind the capture time. A watermark counts as held when its top
  // four bits trail those of the capture time by two or more, which puts it more than 2^20
  // samples behind, far beyond any live watermark, and one that is not held is less
  // than 2^21 behind.
  for (genvar p = 0; p < 4; p++) begin : g_far
    logic [3:0] lag;
    assign lag = cap_time[20:17] - hd_wm[p][23:20];
    assign wm_far[p] = lag > 4'd1;
  end

  // watermarks near the compares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wm_seen <= '0;
      wm_held <= '0;
      active_seen <= '0;
    end else begin
      wm_seen <= hd_wm;
      wm_held <= wm_far;
      active_seen <= hd_active;
    end
  end

  // watermark compares: q does not hold back p's head
  for (genvar p = 0; p < 4; p++) begin : g_head
    for (genvar q = 0; q < 4; q++) begin : g_other
      if (p == q) begin : g_self
        assign wm_clear[p][q] = 1'b1;
      end else begin : g_cross
        assign wm_clear[p][q] = offer[q] | ~hd_active[q] | hd_old[p] |
                                active_seen[q] & ~ahead(stamp[p], wm_seen[q], wm_held[q]);
      end
    end
    assign others_clear[p] = &wm_clear[p];
  end

  // two-round pick
  assign low_valid = contender[0] | contender[1];
  assign high_valid = contender[2] | contender[3];
  assign low_takes_one = contender[1] & (~contender[0] | later_01);
  assign high_takes_three = contender[3] & (~contender[2] | later_23);

  always_comb begin
    case ({low_takes_one, high_takes_three})
      2'b00: low_later = later_02;
      2'b01: low_later = later_03;
      2'b10: low_later = later_12;
      default: low_later = later_13;
    endcase
  end

  assign take_high = high_valid & (~low_valid | low_later);
  assign win[0] = ~take_high & low_valid & ~low_takes_one;
  assign win[1] = ~take_high & low_takes_one;
  assign win[2] = take_high & ~high_takes_three;
  assign win[3] = take_high & high_takes_three;

  assign hd_pop = win & others_clear & {4{has_room}};

  // picked event with the partition number in the channel field
  always_comb begin
    incoming_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (win[p]) begin
        incoming_data = incoming_data | {hd_data[p][37:36], p[1:0], hd_data[p][35:0]};
      end
    end
  end

  assign incoming_valid = |hd_pop;

  // output stage
  assign has_room = ~skid_valid;
  assign load_out = ~evt_valid | evt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      if (load_out) begin
        evt_valid <= skid_valid | incoming_valid;
        evt_data <= skid_valid ? skid_data : incoming_data;
      end
      skid_valid <= ~load_out & (skid_valid | incoming_valid);
      if (!skid_valid) begin
        skid_data <= incoming_data;
      end
    end
  end

  // checks
  pop_one_hot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(hd_pop));
  pop_offered: assert property (@(posedge clk) disable iff (!rst_n) (hd_pop & ~offer) == 4'd0);
  pop_with_room: assert property (@(posedge clk) disable iff (!rst_n) !(incoming_valid && skid_valid));

endmodule
