// One channel's head buffer: a front register that the head stage compares, and a small circular store behind it.
// A loaded event goes straight to the front when the buffer is empty (or is emptied by the pop in the same
// cycle), and to the store otherwise. A pop moves the store's oldest entry, or the event being loaded, to the
// front, so pop only selects the front's input and steps the read pointer.

module tcf_head_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [33:0] load_event,
  input  logic        pop,
  output logic        front_valid,
  output logic [33:0] front_event,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_WIDTH = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [STORE-1:0][33:0]   store;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     to_store;
  logic                     store_ahead;
  logic                     front_enable;
  logic [33:0]              front_next;
  logic                     front_clk;

  // Every load that finds the front occupied writes the store. When the pop empties the front in the same
  // cycle, that entry is also bypassed to the front and counted as read.
  assign front_valid = count != '0;
  assign to_store = load && front_valid;
  assign store_ahead = count > COUNT_WIDTH'(1);

  // Store entries
  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic        entry_clk;
    logic [33:0] value;

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (to_store && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= load_event;
      end
    end

    assign store[e] = value;
  end

  // Front register
  assign front_enable = pop ? (store_ahead || load) : (load && !front_valid);
  logic [33:0] store_oldest;

  always_comb begin
    store_oldest = '0;
    for (int e = 0; e < STORE; e++) begin
      store_oldest = store_oldest | ({34{read_pointer == POINTER_WIDTH'(e)}} & store[e]);
    end
  end

  // pop comes late from the group stage, so it only picks between inputs that are ready before it
  logic [33:0] front_after_pop;

  assign front_after_pop = store_ahead ? store_oldest : load_event;
  assign front_next = pop ? front_after_pop : load_event;

  tcf_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_event <= '0;
    end else begin
      front_event <= front_next;
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop && (store_ahead || load)) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(load) - COUNT_WIDTH'(pop);
    end
  end

  // Checks
  // The reset is only a disable condition here
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> front_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (load && count == COUNT_WIDTH'(DEPTH)) |-> pop);
  /* verilator lint_on SYNCASYNCNET */

endmodule
