// Group stage of one bank: moves the earliest of the bank's four head buffer fronts into a two-entry queue.
// A front moves only when it is the earliest of the four, not later than the watermark and no channel of the
// partition is pending, so each group queue holds released events in time order and anything that reaches a
// front later is no earlier than them. take, from the cross-group pick, only selects the queue's inputs.

module tcf_group (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       front_valid,
  input  logic [3:0][33:0] front_event,
  input  logic [23:0]      wm_live,
  input  logic             pending_any,
  output logic [3:0]       pop,
  output logic             eligible_front,
  input  logic             take,
  output logic             head_valid,
  output logic [35:0]      head_event,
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

  // Earliest front, lower index on ties. Beyond half the timestamp range the relation can form a cycle with no
  // winner, and the lowest valid front is taken instead, so exactly one is picked whenever any is valid.
  logic [3:0][3:0] low_is_later;
  logic [3:0]      winner;
  logic [3:0]      first;
  logic [3:0]      pick;
  logic [3:0]      eligible;

  always_comb begin
    low_is_later = '0;
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        low_is_later[low][high] = later(front_event[low][23:0], front_event[high][23:0]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = front_valid[i];
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] && (!front_valid[j] || low_is_later[j][i]);
      end
      for (int j = i + 1; j < 4; j++) begin
        winner[i] = winner[i] && (!front_valid[j] || !low_is_later[i][j]);
      end
      eligible[i] = front_valid[i] && !later(front_event[i][23:0], wm_live);
    end
    for (int i = 0; i < 4; i++) begin
      first[i] = front_valid[i] && (front_valid & ((4'd1 << i) - 4'd1)) == 4'd0;
    end
  end

  assign pick = (winner != 4'd0) ? winner : first;
  assign eligible_front = |eligible;

  // Move into the queue
  logic [1:0]  count;
  logic        room;
  logic        move;
  logic [35:0] move_event;
  logic [35:0] second_event;

  assign room = count != 2'd2;
  assign move = |(pick & eligible) && room && !pending_any;
  assign pop = move ? pick : 4'd0;

  always_comb begin
    move_event = '0;
    for (int i = 0; i < 4; i++) begin
      move_event = move_event | ({36{pick[i]}} & {2'(i), front_event[i]});
    end
  end

  // Group queue, head first. take arrives late, so it only picks between inputs that are ready before it.
  logic [35:0] head_stay;
  logic [35:0] head_taken;

  assign head_valid = count != 2'd0;
  assign head_stay = (count == 2'd0) ? move_event : head_event;
  assign head_taken = (count == 2'd2) ? second_event : move_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      head_event <= '0;
      second_event <= '0;
    end else begin
      count <= take ? count + 2'(move) - 2'd1 : count + 2'(move);
      head_event <= take ? head_taken : head_stay;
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
