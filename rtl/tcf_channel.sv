// One channel: sample register, transition mask and first edge, timestamp, and the staging FIFO.
// The mask compares each sample with the one before it (the stored last sample for sample 0), and a word makes
// an event when it is valid, has a transition, follows an earlier valid word and the effective enable is high.
// The skew port register follows cfg_skew only while the enable port register is low, so a channel runs with the
// SKEW value of the write that enabled it. The head stage rebuilds the low timestamp bits from the mask and a
// copy of the low skew bits that changes only while the channel holds no event anywhere in the partition.

module tcf_channel #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  sample_in,
  input  logic        sample_valid,
  input  logic [20:0] cap_time,
  input  logic [15:0] time_high_next,
  input  logic [15:0] time_high_prior,
  input  logic        enable_in,
  input  logic [7:0]  skew_in,
  input  logic        holds_elsewhere,
  input  logic        fifo_pop,
  output logic        fifo_valid,
  output logic [30:0] fifo_event,
  output logic [2:0]  skew_low,
  output logic        overflow
);

  localparam int POINTER_WIDTH = (STAGE_DEPTH > 1) ? $clog2(STAGE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(STAGE_DEPTH + 1);

  // Port registers and channel state
  logic [7:0] sample;
  logic       enable;
  logic [7:0] skew;
  logic [2:0] event_skew_low;
  logic       last_sample;
  logic       last_known;
  logic       active;
  logic       holds;
  logic       lost;

  // Transition mask and first edge
  logic [7:0] mask;
  logic [2:0] first_edge;
  logic       level;

  assign mask = sample ^ {sample[6:0], last_sample};

  always_comb begin
    first_edge = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        first_edge = 3'(i);
      end
    end
  end

  assign level = !sample[first_edge];

  // Timestamp, only bits 23:3 are kept because bits 2:0 are rebuilt from the mask and skew.
  // The carry into the capture time is at most 16 either way, so we add it to the low five bits and pick the
  // upper bits from the capture time or its precomputed neighbours.
  logic signed [8:0] offset;
  logic signed [6:0] low_sum;
  logic [20:0]       stamp_high;

  assign offset = $signed({6'd0, first_edge}) + 9'(signed'(skew));
  assign low_sum = $signed({2'b00, cap_time[4:0]}) + 7'(offset >>> 3);
  assign stamp_high[4:0] = low_sum[4:0];
  assign stamp_high[20:5] = low_sum[6] ? time_high_prior : (low_sum[5] ? time_high_next : cap_time[20:5]);

  // Event decision
  logic effective_enable;
  logic make;
  logic [COUNT_WIDTH-1:0] count;
  logic full;
  logic push;

  assign effective_enable = enable && active;
  assign make = sample_valid && last_known && mask != 8'd0 && effective_enable;
  // A full FIFO still takes an event in the cycle that the bank writes its oldest one
  assign full = count == COUNT_WIDTH'(STAGE_DEPTH) && !fifo_pop;
  assign push = make && !full;
  assign overflow = make && full;
  assign skew_low = event_skew_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      enable <= 1'b0;
      skew <= '0;
      event_skew_low <= '0;
      last_sample <= 1'b0;
      last_known <= 1'b0;
      active <= 1'b0;
      holds <= 1'b0;
      lost <= 1'b0;
    end else begin
      sample <= sample_in;
      enable <= enable_in;
      if (!enable) begin
        skew <= skew_in;
      end
      if (!holds) begin
        event_skew_low <= skew[2:0];
      end
      if (sample_valid) begin
        last_sample <= sample[7];
        last_known <= 1'b1;
      end
      active <= enable && (active || !holds);
      holds <= count != '0 || holds_elsewhere || push;
      if (overflow) begin
        lost <= 1'b1;
      end else if (push) begin
        lost <= 1'b0;
      end
    end
  end

  // Staging FIFO with clock-gated entries
  logic [STAGE_DEPTH-1:0][30:0] entry;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [30:0]                  new_event;

  assign new_event = {lost, level, mask, stamp_high};

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [30:0] value;

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= new_event;
      end
    end

    assign entry[e] = value;
  end

  assign fifo_valid = count != '0;
  always_comb begin
    fifo_event = '0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      fifo_event = fifo_event | ({31{read_pointer == POINTER_WIDTH'(e)}} & entry[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(fifo_pop);
    end
  end

  // Checks
  // The reset is only a disable condition here
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) enable |=> $stable(skew));
  assert property (@(posedge clk) disable iff (!rst_n) (count != '0 || holds_elsewhere || push) |=> $stable(event_skew_low));
  assert property (@(posedge clk) disable iff (!rst_n) make |-> event_skew_low == skew[2:0]);
  assert property (@(posedge clk) disable iff (!rst_n) fifo_pop |-> fifo_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
