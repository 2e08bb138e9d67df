// Capture partition: sixteen channels, four banks and the head stage.
// Every input but the clock, reset, scan and hd_pop is registered at the port, and every output comes straight
// from a register that resets to 0, so that each isolation clamp equals the reset value.

module tcf_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  output logic         hd_valid,
  output logic [37:0]  hd_data,
  output logic [23:0]  hd_wm,
  output logic         hd_old,
  output logic         hd_active,
  input  logic         hd_pop,
  input  logic [127:0] cfg_skew,
  input  logic [15:0]  cfg_enable,
  input  logic [7:0]   cfg_window,
  input  logic [20:0]  cap_time,
  output logic [15:0]  ovf_pulse
);

  // Staging FIFO depth, the sizing parameter of the partition
  localparam int STAGE_DEPTH = 2;

  // Head buffer entries per channel, reads in flight counted. A slot turns over in four cycles: macro access,
  // read data register, buffer front, and the move whose pop the read arbiter sees in the next cycle.
  localparam int HEAD_DEPTH = 4;

  // Cycles an unread event may wait in its queue before the channel is marked as having a backlog
  localparam int AGE_LIMIT = 8;

  // Latency bound in cycles, from the sample register to the head buffer front, for a channel that is not
  // pending: one to enter the staging FIFO, four for each FIFO entry up to and including the event (round-robin
  // over four FIFOs), then at most AGE_LIMIT in the queue or in flight before the backlog flag is set, and two
  // for the read data register and the front. One more covers the watermark register.
  localparam int LATENCY = 1 + 4 * STAGE_DEPTH + AGE_LIMIT + 2 + 1;

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan = scan_in;

  // Shared port registers
  logic        sample_valid;
  logic [20:0] time_now;
  logic [15:0] time_high_next;
  logic [15:0] time_high_prior;
  logic [7:0]  window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      time_now <= '0;
      time_high_next <= '0;
      time_high_prior <= '0;
      window <= '0;
    end else begin
      sample_valid <= smp_valid;
      time_now <= cap_time;
      time_high_next <= cap_time[20:5] + 16'd1;
      time_high_prior <= cap_time[20:5] - 16'd1;
      window <= cfg_window;
    end
  end

  // Channels
  logic [15:0]       fifo_valid;
  logic [15:0][30:0] fifo_event;
  logic [15:0]       fifo_pop;
  logic [15:0][2:0]  skew_low;
  logic [15:0]       fifo_drop;
  logic [15:0]       queue_drop;
  logic [15:0]       bank_holds;
  logic [15:0]       head_holds;

  for (genvar c = 0; c < 16; c++) begin : g_channel
    tcf_channel #(
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .sample_in       (smp_data[8*c +: 8]),
      .sample_valid    (sample_valid),
      .cap_time        (time_now),
      .time_high_next  (time_high_next),
      .time_high_prior (time_high_prior),
      .enable_in       (cfg_enable[c]),
      .skew_in         (cfg_skew[8*c +: 8]),
      .holds_elsewhere (bank_holds[c] || head_holds[c]),
      .fifo_pop        (fifo_pop[c]),
      .fifo_valid      (fifo_valid[c]),
      .fifo_event      (fifo_event[c]),
      .skew_low        (skew_low[c]),
      .overflow        (fifo_drop[c])
    );
  end

  // Banks
  logic [15:0]       front_valid;
  logic [15:0][33:0] front_event;
  logic [15:0]       pending;
  logic [15:0]       pop;
  logic [15:0]       front_old;
  logic              mark_old;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tcf_bank #(
      .HEAD_DEPTH (HEAD_DEPTH),
      .AGE_LIMIT  (AGE_LIMIT)
    ) u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .fifo_valid  (fifo_valid[4*b +: 4]),
      .fifo_event  (fifo_event[4*b +: 4]),
      .fifo_pop    (fifo_pop[4*b +: 4]),
      .queue_drop  (queue_drop[4*b +: 4]),
      .skew_low    (skew_low[4*b +: 4]),
      .pop         (pop[4*b +: 4]),
      .mark_old    (mark_old),
      .front_valid (front_valid[4*b +: 4]),
      .front_event (front_event[4*b +: 4]),
      .front_old   (front_old[4*b +: 4]),
      .pending     (pending[4*b +: 4]),
      .bank_holds  (bank_holds[4*b +: 4])
    );
  end

  // Head stage
  tcf_head #(
    .LATENCY (LATENCY)
  ) u_head (
    .clk         (clk),
    .rst_n       (rst_n),
    .cap_time    (time_now),
    .window      (window),
    .front_valid (front_valid),
    .front_event (front_event),
    .front_old   (front_old),
    .mark_old    (mark_old),
    .pending     (pending),
    .pop         (pop),
    .head_holds  (head_holds),
    .hd_pop      (hd_pop),
    .hd_valid    (hd_valid),
    .hd_data     (hd_data),
    .hd_wm       (hd_wm),
    .hd_old      (hd_old),
    .hd_active   (hd_active)
  );

  // Overflow pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_pulse <= '0;
    end else begin
      ovf_pulse <= fifo_drop | queue_drop;
    end
  end

endmodule
