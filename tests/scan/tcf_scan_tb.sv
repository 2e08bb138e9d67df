// Scan flush of a final netlist: every chain shifts its pattern through in exactly its length
`timescale 1ns / 1ps

module tcf_scan_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 20;
`else
  localparam int PORTS = 4;
`endif
  localparam real HALF_PERIOD = 20.0;
  localparam int  EXTRA_BITS = 96;
  localparam int  REPORTED = 5;

  logic             clk;
  logic             scan_en;
  logic [PORTS-1:0] scan_in;
  logic [PORTS-1:0] scan_out;

  // Functional inputs stay unknown, so that the shift can depend on none of them
`ifdef SCAN_TOP
  tcf_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .smp0_data('x),
    .smp0_valid(1'bx),
    .smp1_data('x),
    .smp1_valid(1'bx),
    .smp2_data('x),
    .smp2_valid(1'bx),
    .smp3_data('x),
    .smp3_valid(1'bx),
    .evt_valid(),
    .evt_data(),
    .evt_ready(1'bx),
    .s_axi_awvalid(1'bx),
    .s_axi_awready(),
    .s_axi_awaddr('x),
    .s_axi_wvalid(1'bx),
    .s_axi_wready(),
    .s_axi_wdata('x),
    .s_axi_wstrb('x),
    .s_axi_bvalid(),
    .s_axi_bready(1'bx),
    .s_axi_bresp(),
    .s_axi_arvalid(1'bx),
    .s_axi_arready(),
    .s_axi_araddr('x),
    .s_axi_rvalid(),
    .s_axi_rready(1'bx),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .cfg_phase(),
    .rail_good(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  tcf_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data('x),
    .smp_valid(1'bx),
    .hd_valid(),
    .hd_data(),
    .hd_wm(),
    .hd_old(),
    .hd_active(),
    .hd_pop(1'bx),
    .cfg_skew('x),
    .cfg_enable('x),
    .cfg_window('x),
    .cap_time('x),
    .ovf_pulse()
  );
`endif

  // scan clock
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // chain lengths traced from the netlist
  int length [PORTS];
  bit invert [PORTS];
  int longest;
  int failures;

  task automatic read_chains();
    int count;
    int value;
    if (!$value$plusargs("chain_count=%d", count) || count != PORTS) begin
      $display("SCAN FAIL chain count %0d from the trace, the bench has %0d ports", count, PORTS);
      $fatal(1, "chain count");
    end
    for (int chain = 0; chain < PORTS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || !$value$plusargs($sformatf("chain_invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no traced length for chain %0d", chain);
        $fatal(1, "chain length");
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // Pattern of a chain: alternating bits, a walking one and a walking zero, then random
  // bits, each chain with its own phase and random bits
  bit pattern [PORTS][];

  task automatic make_patterns(int bits);
    for (int chain = 0; chain < PORTS; chain++) begin
      pattern[chain] = new[bits];
      for (int t = 0; t < bits; t++) begin
        if (t < 32) pattern[chain][t] = (t + chain) % 2;
        else if (t < 64) pattern[chain][t] = (t - 32) % 16 == chain % 16;
        else if (t < 96) pattern[chain][t] = (t - 64) % 16 != chain % 16;
        else pattern[chain][t] = $urandom_range(1);
      end
    end
  endtask

  // A flop holds the bit shifted in k edges before, so scan_out shows bit t after
  // t + length edges, and is unknown until then since no flop was reset.
  task automatic check_bit(int chain, int edges, logic value);
    int t;
    logic expected;
    t = edges - length[chain];
    if (t >= pattern[chain].size()) return;
    expected = t < 0 ? 1'bx : pattern[chain][t] ^ invert[chain];
    if (value !== expected) begin
      failures++;
      if (failures <= REPORTED * PORTS)
        $error("chain %0d after %0d edges: scan_out is %b, expected %b (bit %0d of the pattern)",
               chain, edges, value, expected, t);
    end
  endtask

  initial begin
    int bits;
    int mismatches [PORTS];
    scan_en = 1'b1;
    scan_in = 'x;
    read_chains();
    bits = longest + EXTRA_BITS;
    make_patterns(bits);

    // Bit t enters at edge t + 1; scan_out is sampled at each falling edge
    for (int edges = 0; edges <= longest + bits; edges++) begin
      if (edges > 0) @(negedge clk);
      for (int chain = 0; chain < PORTS; chain++) begin
        int previous;
        previous = failures;
        check_bit(chain, edges, scan_out[chain]);
        mismatches[chain] += failures - previous;
        scan_in[chain] = edges < bits ? pattern[chain][edges] : 1'bx;
      end
    end

    for (int chain = 0; chain < PORTS; chain++)
      $display("chain %0d: length %0d, %0d bits shifted, %0d mismatches", chain, length[chain], bits,
               mismatches[chain]);
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, longest %0d, %0d bits each at %0.0f ns", PORTS, longest, bits,
               2 * HALF_PERIOD);
    end else begin
      $display("SCAN FAIL %0d mismatches", failures);
      $fatal(1, "scan flush");
    end
    $finish;
  end

endmodule
