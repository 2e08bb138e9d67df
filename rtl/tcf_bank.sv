// Bank of four channels: one SRAM holding a 128-entry circular queue per channel, and the channels' head buffers.
// Port A writes one event per cycle, taken round-robin from the staging FIFOs; an event whose queue is full is
// dropped there. Port B reads one event per cycle into a head buffer, channels with an empty buffer first, and
// the read data is registered at the macro pins before the buffer rebuilds the low timestamp bits.
// Per channel we also keep the backlog flag that makes the channel pending when its buffer runs dry, and the
// extent of the events that a mark of the head stage made old.

module tcf_bank #(
  parameter int HEAD_DEPTH = 4,
  parameter int AGE_LIMIT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       fifo_valid,
  input  logic [3:0][30:0] fifo_event,
  output logic [3:0]       fifo_pop,
  output logic [3:0]       queue_drop,
  input  logic [3:0][2:0]  skew_low,
  input  logic [3:0]       pop,
  input  logic             mark_old,
  output logic [3:0]       front_valid,
  output logic [3:0][33:0] front_event,
  output logic [3:0]       front_old,
  output logic [3:0]       pending,
  output logic [3:0]       bank_holds
);

  localparam int COUNT_WIDTH = $clog2(HEAD_DEPTH + 1);
  localparam int AGE_WIDTH = $clog2(AGE_LIMIT + 1);

  // Round-robin: the first requester at or after turn
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] turn);
    logic [7:0] doubled;
    logic [3:0] grant;
    logic       found;
    doubled = {request, request} >> turn;
    grant = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (doubled[k] && !found) begin
        grant[2'(32'(turn) + k)] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int k = 0; k < 4; k++) begin
      index = index | ({2{one_hot[k]}} & 2'(k));
    end
    return index;
  endfunction

  // Queue pointers, one wrap bit above the 7-bit index
  logic [3:0][7:0] write_index;
  logic [3:0][7:0] read_index;
  logic [3:0]      unread;
  logic [3:0]      queue_full;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      unread[c] = write_index[c] != read_index[c];
      queue_full[c] = (write_index[c][7] != read_index[c][7]) && (write_index[c][6:0] == read_index[c][6:0]);
    end
  end

  // Write arbitration, straight to the macro's port A
  logic [1:0]  write_turn;
  logic [3:0]  write_grant;
  logic [3:0]  write_accept;
  logic [1:0]  write_channel;
  logic [30:0] write_selected;
  logic [3:0]  queue_lost;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [31:0] write_word;

  assign write_grant = round_robin(fifo_valid, write_turn);
  assign write_accept = write_grant & ~queue_full;
  assign fifo_pop = write_grant;
  assign queue_drop = write_grant & queue_full;
  assign write_channel = encode(write_grant);

  always_comb begin
    write_selected = '0;
    for (int c = 0; c < 4; c++) begin
      write_selected = write_selected | ({31{write_grant[c]}} & fifo_event[c]);
    end
  end

  assign write_valid = write_accept != 4'd0;
  assign write_address = {write_channel, write_index[write_channel][6:0]};
  assign write_word = {1'b0, write_selected[30] || queue_lost[write_channel], write_selected[29:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 2'd0;
      write_index <= '0;
      queue_lost <= '0;
    end else begin
      if (|write_grant) begin
        write_turn <= write_channel + 2'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (write_accept[c]) begin
          write_index[c] <= write_index[c] + 8'd1;
          queue_lost[c] <= 1'b0;
        end else if (queue_drop[c]) begin
          queue_lost[c] <= 1'b1;
        end
      end
    end
  end

  // Old events, see below
  logic [3:0]      old_active;
  logic [3:0][6:0] old_end;
  logic [3:0]      last_old;
  logic [3:0]      buffer_old;
  logic [3:0]      fresh_waits;

  assign fresh_waits = buffer_old & ~old_active;

  // Read arbitration, empty head buffers first, straight to the macro's port B
  logic [3:0][COUNT_WIDTH-1:0] held;
  logic [3:0][COUNT_WIDTH-1:0] held_next;
  logic [3:0][COUNT_WIDTH-1:0] shown;
  logic [3:0] read_request;
  logic [3:0] read_urgent;
  logic [3:0] read_grant;
  logic [1:0] read_turn;
  logic       read_valid;
  logic [1:0] read_channel;
  logic [8:0] read_address;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_request[c] = unread[c] && held[c] != COUNT_WIDTH'(HEAD_DEPTH) && !mark_old && !fresh_waits[c];
      read_urgent[c] = read_request[c] && held[c] == '0;
      held_next[c] = held[c] + COUNT_WIDTH'(read_grant[c]) - COUNT_WIDTH'(pop[c]);
    end
  end

  // Urgent grants leave the turn alone, so they can't push a waiting channel's turn away
  assign read_grant = (read_urgent != 4'd0) ? round_robin(read_urgent, read_turn)
                                             : round_robin(read_request, read_turn);
  assign read_valid = read_grant != 4'd0;
  assign read_channel = encode(read_grant);
  assign read_address = {read_channel, read_index[read_channel][6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn <= 2'd0;
      read_index <= '0;
      held <= '0;
    end else begin
      if (read_urgent == 4'd0 && read_request != 4'd0) begin
        read_turn <= read_channel + 2'd1;
      end
      for (int c = 0; c < 4; c++) begin
        if (read_grant[c]) begin
          read_index[c] <= read_index[c] + 8'd1;
        end
        held[c] <= held_next[c];
      end
    end
  end

  // Memory, bit 31 is spare and written as 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] memory_data;
  /* verilator lint_on UNUSEDSIGNAL */

  tcf_sram u_sram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_word),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (memory_data)
  );

  // Read data register at the macro pins
  logic        data_valid;
  logic [1:0]  data_channel;
  logic [30:0] data_word;
  logic        data_clk;
  logic        access_valid;
  logic [1:0]  access_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_channel <= 2'd0;
      data_valid <= 1'b0;
      data_channel <= 2'd0;
    end else begin
      access_valid <= read_valid;
      access_channel <= read_channel;
      data_valid <= access_valid;
      data_channel <= access_channel;
    end
  end

  tcf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= '0;
    end else begin
      data_word <= memory_data[30:0];
    end
  end

  // Low timestamp bits from the first transition and the skew
  logic [7:0]  data_mask;
  logic [2:0]  first_edge;
  logic [2:0]  stamp_low;
  logic [33:0] data_event;

  assign data_mask = data_word[28:21];

  always_comb begin
    first_edge = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (data_mask[i]) begin
        first_edge = 3'(i);
      end
    end
  end

  assign stamp_low = first_edge + skew_low[data_channel];
  assign data_event = {data_word, stamp_low};

  // Head buffers
  for (genvar c = 0; c < 4; c++) begin : g_buffer
    tcf_head_buffer #(
      .DEPTH (HEAD_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .load        (data_valid && data_channel == 2'(c)),
      .load_event  (data_event),
      .pop         (pop[c]),
      .front_valid (front_valid[c]),
      .front_event (front_event[c]),
      .count       (shown[c])
    );
  end

  // Backlog: unread events while the buffer is full, or unread for AGE_LIMIT cycles
  logic [3:0][AGE_WIDTH-1:0] age;
  logic [3:0] backlog;
  logic [3:0] quiet;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      quiet[c] = !unread[c] && held[c] == shown[c];
      pending[c] = backlog[c] && shown[c] == '0;
      bank_holds[c] = unread[c] || held[c] != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      backlog <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (quiet[c]) begin
          age[c] <= '0;
          backlog[c] <= 1'b0;
        end else begin
          if (age[c] != AGE_WIDTH'(AGE_LIMIT)) begin
            age[c] <= age[c] + 1'b1;
          end
          if ((unread[c] && held[c] == COUNT_WIDTH'(HEAD_DEPTH)) || age[c] == AGE_WIDTH'(AGE_LIMIT)) begin
            backlog[c] <= 1'b1;
          end
        end
      end
    end
  end

  // Old events. A mark makes old every event that a channel then holds: those in its head buffer or in flight to
  // it, and the unread ones in its queue, up to the write index of the mark (old_end). An event written later
  // stays fresh. While the buffer holds old events, it takes no fresh one, so that its front is old exactly while
  // buffer_old is set. No read starts in the mark's cycle.
  logic mark_clk;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      last_old[c] = read_grant[c] && read_index[c][6:0] + 7'd1 == old_end[c];
    end
  end

  assign front_old = buffer_old;

  tcf_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_old),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_end <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        old_end[c] <= write_index[c][6:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_active <= '0;
      buffer_old <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (mark_old) begin
          old_active[c] <= unread[c];
          buffer_old[c] <= 1'b1;
        end else begin
          old_active[c] <= old_active[c] && !last_old[c];
          buffer_old[c] <= buffer_old[c] && (old_active[c] || held_next[c] != '0);
        end
      end
    end
  end

  // Checks
  // The reset is only a disable condition here
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(write_grant));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(read_grant));
  assert property (@(posedge clk) disable iff (!rst_n) (pop & ~front_valid) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(mark_old && pop != 4'd0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
