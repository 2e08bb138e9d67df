// Group stage of one bank: moves the earliest eligible head buffer front into a two-entry queue.
// A front is eligible when it is not later than wm_live, and fronts move only while no channel of the partition is
// pending, so each group queue holds events in time order and anything that reaches a front later is no earlier
// than them. We mark the queue head as due when it was not later than the watermark of the cycle before, since
// every earlier front has then had its cycle to move. take, from the cross-group pick, only selects the inputs.
// An old event (held through a mark of the head stage) is eligible and due whatever its timestamp reads, and moves
// ahead of the fresh fronts, also while a channel is pending, so that the fresh events keep their order among
// themselves.

module tcf_group (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       front_valid,
  input  logic [3:0][33:0] front_event,
  input  logic [3:0]       front_old,
  input  logic             mark_old,
  input  logic [23:0]      wm_live,
  input  logic             pending_any,
  output logic [3:0]       pop,
  output logic             eligible_front,
  input  logic             take,
  output logic             head_valid,
  output logic [35:0]      head_event,
  output logic             head_old,
  output logic             head_due,
  output logic             head_eligible,
  output logic [3:0]       queue_holds
);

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

  // A timestamp a is ahead of the watermark w when (a - w) mod 2^24 lies in 1 .. 2^22 - 1. No event gets more
  // than about a thousand samples ahead of wm_live, and one that is not old is less than 2^20 + 2^16 cycles
  // behind it, since the head stage marks older ones, so the range tells the two apart. Bits 23:22 of the
  // difference are zero when a[23:22] equals w[23:22] without a borrow out of bits 21:0, or w[23:22] + 1 with
  // one, and the borrow is a tree as above.
  function automatic logic ahead(input logic [23:0] a, input logic [23:0] w);
    logic [31:0] below;
    logic [31:0] equal;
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
    return below[0] ? (a[23:22] == w[23:22] + 2'd1) : (a[23:22] == w[23:22] && !equal[0]);
  endfunction

  // The lowest old front, else the earliest eligible front, lower index on ties. Beyond half the timestamp range
  // the relation can form a cycle with no winner, and the lowest eligible front is taken instead.
  logic [3:0][3:0] low_is_later;
  logic [3:0]      eligible;
  logic [3:0]      old_front;
  logic [3:0]      old_first;
  logic [3:0]      winner;
  logic [3:0]      first;
  logic [3:0]      pick;

  always_comb begin
    low_is_later = '0;
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        low_is_later[low][high] = later(front_event[low][23:0], front_event[high][23:0]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      old_front[i] = front_valid[i] && front_old[i];
      eligible[i] = old_front[i] || (front_valid[i] && !ahead(front_event[i][23:0], wm_live));
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] && (!eligible[j] || low_is_later[j][i]);
      end
      for (int j = i + 1; j < 4; j++) begin
        winner[i] = winner[i] && (!eligible[j] || !low_is_later[i][j]);
      end
      first[i] = eligible[i] && (eligible & ((4'd1 << i) - 4'd1)) == 4'd0;
      old_first[i] = old_front[i] && (old_front & ((4'd1 << i) - 4'd1)) == 4'd0;
    end
  end

  assign pick = (old_front != 4'd0) ? old_first : (winner != 4'd0) ? winner : first;
  assign eligible_front = |eligible;

  // Move into the queue
  logic [1:0]  count;
  logic        room;
  logic        move;
  logic [35:0] move_event;
  logic [35:0] second_event;
  logic        move_old;
  logic        second_old;

  assign room = count != 2'd2;
  assign move = |eligible && room && (!pending_any || |old_front) && !mark_old;
  assign pop = move ? pick : 4'd0;

  always_comb begin
    move_event = '0;
    for (int i = 0; i < 4; i++) begin
      move_event = move_event | ({36{pick[i]}} & {2'(i), front_event[i]});
    end
  end

  assign move_old = |(pick & front_old);

  // Group queue, head first. take arrives late, so it only picks between inputs that are ready before it.
  logic [35:0] head_stay;
  logic [35:0] head_taken;
  logic        head_now;
  logic        second_now;
  logic        head_old_stay;
  logic        head_old_taken;

  assign head_valid = count != 2'd0;
  assign head_stay = (count == 2'd0) ? move_event : head_event;
  assign head_taken = (count == 2'd2) ? second_event : move_event;
  assign head_old_stay = (count == 2'd0) ? move_old : head_old;
  assign head_old_taken = (count == 2'd2) ? second_old : move_old;

  // Due and eligible heads. A moved event is eligible in the cycle it moves.
  assign head_now = head_old || !ahead(head_event[23:0], wm_live);
  assign second_now = second_old || !ahead(second_event[23:0], wm_live);
  assign head_eligible = head_valid && head_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_event <= '0;
      second_event <= '0;
      head_due <= 1'b0;
      head_old <= 1'b0;
      second_old <= 1'b0;
    end else begin
      count <= take ? count + 2'(move) - 2'd1 : count + 2'(move);
      head_event <= take ? head_taken : head_stay;
      head_due <= take ? (count != 2'd2 || second_now) : (count == 2'd0 || head_now);
      head_old <= (take ? head_old_taken : head_old_stay) || mark_old;
      second_old <= ((count == 2'd1) ? move_old : second_old) || mark_old;
      if (count == 2'd1) begin
        second_event <= move_event;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      queue_holds[c] = (count != 2'd0 && head_event[35:34] == 2'(c)) || (count == 2'd2 && second_event[35:34] == 2'(c));
    end
  end

  // Checks
  // The reset is only a disable condition here
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) take |-> head_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
