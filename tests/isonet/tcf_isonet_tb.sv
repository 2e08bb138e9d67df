// Four-state run of the top with the upper partitions as their final netlist, powered off,
// forced unknown and powered up again while the lower bank keeps capturing
`timescale 1ns / 1ps

module tcf_isonet_tb;

  localparam real HALF_PERIOD = 4.1665;
  localparam int  TRAFFIC_CYCLES = 300;
  localparam int  DRAIN_CYCLES = 150;
  localparam int  OFF_CYCLES = 250;
  localparam int  REPORTED = 20;

  logic         clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic [127:0] smp0_data;
  logic         smp0_valid;
  logic [127:0] smp1_data;
  logic         smp1_valid;
  logic [127:0] smp2_data;
  logic         smp2_valid;
  logic [127:0] smp3_data;
  logic         smp3_valid;
  logic         evt_valid;
  logic [39:0]  evt_data;
  logic         evt_ready;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         cfg_phase;
  logic         rail_good;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  tcf_top dut (.*);

  tcf_bank_force u_force ();

  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED) $error("%s at %0.3f ns", message, $realtime);
  endfunction

  // core clock and edge count
  int edges;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(posedge clk) edges++;

  // Channels with traffic, their skews and the window that covers the negative ones
  localparam int TESTED = 8;
  localparam int CHANNEL [TESTED] = '{0, 5, 17, 30, 33, 47, 50, 63};
  localparam int SKEW [TESTED] = '{0, 3, -2, 9, -5, 0, 7, -16};
  localparam int WINDOW = 16;

  // Reference model of the specification's events
  bit          active [TESTED];
  logic        last [TESTED];
  logic [39:0] expected [64][$];
  int          delivered [64];
  int          e0;

  function automatic logic [39:0] event_word(int index, logic [7:0] word, int capture_time);
    logic [7:0]  mask;
    int          first;
    logic [23:0] timestamp;
    mask = word ^ {word[6:0], last[index]};
    first = 0;
    while (!mask[first]) first++;
    timestamp = 24'(8 * capture_time + first + SKEW[index]);
    return {1'b0, ~word[first], 6'(CHANNEL[index]), mask, timestamp};
  endfunction

  // Sample words, set at the falling edge for the next rising edge. A tested channel
  // with traffic takes a random word now and then and otherwise repeats its last
  // sample; the other channels stay low. A partition's word is unknown while it is
  // invalid, and the upper bank's are unknown while it is off.
  bit upper_known;

  function automatic logic [127:0] partition_word(int partition, bit valid, int capture_time);
    logic [127:0] word;
    if (!valid) return 'x;
    word = '0;
    for (int index = 0; index < TESTED; index++) begin
      logic [7:0] sample;
      if (CHANNEL[index] / 16 != partition) continue;
      sample = {8{last[index]}};
      if (active[index] && $urandom_range(11) == 0) sample = 8'($urandom_range(255));
      if (sample != {8{last[index]}}) expected[CHANNEL[index]].push_back(event_word(index, sample, capture_time));
      last[index] = sample[7];
      word[8 * (CHANNEL[index] % 16) +: 8] = sample;
    end
    return word;
  endfunction

  bit traffic_on;

  always @(negedge clk) begin
    if (traffic_on) begin
      int capture_time;
      bit valid [4];
      capture_time = edges + 1 - e0 - 2;
      foreach (valid[partition]) valid[partition] = $urandom_range(7) != 0;
      smp0_valid = valid[0];
      smp1_valid = valid[1];
      smp0_data = partition_word(0, valid[0], capture_time);
      smp1_data = partition_word(1, valid[1], capture_time);
      if (upper_known) begin
        smp2_valid = valid[2];
        smp3_valid = valid[3];
        smp2_data = partition_word(2, valid[2], capture_time);
        smp3_data = partition_word(3, valid[3], capture_time);
      end else begin
        {smp2_valid, smp3_valid} = 'x;
        {smp2_data, smp3_data} = 'x;
      end
      evt_ready = $urandom_range(7) != 0;
    end
  end

  // Output checks, 100 ps after each edge: every output known, and each event as the
  // model expects, in time order
  bit          armed;
  bit          upper_forced;
  int          upper_during_off;
  int          lower_during_off;
  logic [23:0] last_timestamp;
  bit          any_delivered;

  always @(clk) begin
    #0.1;
    if (armed) begin
      if ($isunknown({evt_valid, evt_data})) fail($sformatf("evt_valid %b evt_data %h", evt_valid, evt_data));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rdata, s_axi_rresp, cfg_phase, scan_out}))
        fail("unknown AXI, cfg_phase or scan_out");
`ifndef TOP_NETLIST
      // the clamps' outputs into the merge and the register slices
      if (upper_forced && {dut.hd_valid[3:2], dut.hd_data[3:2], dut.hd_wm[3:2], dut.hd_active[3:2],
                           dut.ovf_pulse[3:2], scan_out[15:8]} !== '0)
        fail("an upper clamp output is not 0 while the bank is off");
`endif
    end
  end

  always @(posedge clk) begin
    if (armed && evt_valid === 1'b1 && evt_ready === 1'b1 && !$isunknown(evt_data)) begin
      int channel;
      channel = evt_data[37:32];
      delivered[channel]++;
      if (upper_forced && channel >= 32) upper_during_off++;
      if (upper_forced && channel < 32) lower_during_off++;
      if (expected[channel].size() == 0) begin
        fail($sformatf("unexpected event %h of channel %0d", evt_data, channel));
      end else begin
        logic [39:0] want;
        want = expected[channel].pop_front();
        if (evt_data !== want) fail($sformatf("channel %0d event %h, expected %h", channel, evt_data, want));
      end
      if (any_delivered && 24'(last_timestamp - evt_data[23:0]) inside {[1 : 24'h7fffff]})
        fail($sformatf("event at %h after one at %h", evt_data[23:0], last_timestamp));
      last_timestamp = evt_data[23:0];
      any_delivered = 1;
    end
  end

  // AXI master
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A cfg_clk edge follows a core cycle with cfg_phase high
  task automatic wait_handshake(string what);
    logic signal;
    for (int guard = 0; guard < 200; guard++) begin
      @(negedge clk);
      case (what)
        "awready": signal = s_axi_awready;
        "bvalid": signal = s_axi_bvalid;
        "arready": signal = s_axi_arready;
        default: signal = s_axi_rvalid;
      endcase
      if (cfg_phase === 1'b1 && signal === 1'b1) return;
    end
    fail($sformatf("no %s", what));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    wait_handshake("awready");
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    wait_handshake("bvalid");
    if (s_axi_bresp !== 2'b00) fail($sformatf("write of %h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    wait_handshake("arready");
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    wait_handshake("rvalid");
    data = s_axi_rdata;
  endtask

  task automatic wait_bank_state(logic [1:0] state, string name);
    logic [31:0] status;
    for (int reads = 0; reads < 20; reads++) begin
      axi_read(12'h004, status);
      if (status[1:0] === state) return;
    end
    fail($sformatf("bank state %b, expected %s", status[1:0], name));
  endtask

  // Upper bank forced unknown in the time step where its isolation asserts
  int power_downs;
  int iso_edge;
  bit power_down_pending;

`ifdef TOP_NETLIST
  // The top's netlist keeps no iso_n: the bank's reset pin falls behind its clamp at
  // the edge that leaves ON, which is the edge where isolation asserts
  wire isolated = dut.u_part2.rst_n === 1'b0 && dut.u_part3.rst_n === 1'b0;
`else
  wire isolated = dut.iso_n === 4'b0000;
`endif

  always @(isolated) begin
    if (isolated && power_down_pending && !upper_forced) begin
      u_force.force_bank();
      upper_forced = 1;
      upper_known = 0;
      iso_edge = edges;
      power_downs++;
      power_down_pending = 0;
      #1;
      if (!$isunknown(dut.u_part2.hd_valid) || dut.u_part2.hd_data !== 'x || dut.u_part3.hd_wm !== 'x
          || dut.u_part3.hd_active !== 1'bx)
        fail("the upper bank's outputs are not unknown under the force");
    end
  end

  task automatic upper_traffic(bit on);
    for (int index = 0; index < TESTED; index++)
      if (CHANNEL[index] >= 32) active[index] = on;
  endtask

  task automatic check_drained(int first, string phase);
    for (int channel = first; channel < 64; channel++)
      if (expected[channel].size() != 0)
        fail($sformatf("%0d events of channel %0d missing %s", expected[channel].size(), channel, phase));
  endtask

  // No overflow flag set, and the bank in the given state
  task automatic check_registers(logic [1:0] state, string phase);
    logic [31:0] data;
    axi_read(12'h020, data);
    if (data !== '0) fail($sformatf("OVF_LO %h %s", data, phase));
    axi_read(12'h024, data);
    if (data !== '0) fail($sformatf("OVF_HI %h %s", data, phase));
    axi_read(12'h004, data);
    if (data[1:0] !== state) fail($sformatf("STATUS %h %s", data, phase));
  endtask

  // Power-up with the force released: the upper channels start afresh with the level
  // their words kept, and get traffic once the bank is on
  task automatic power_up(string how);
    int counts [64];
    u_force.release_bank();
    upper_forced = 0;
    upper_known = 1;
    if (how == "rail") rail_good = 1'b1;
    else axi_write(12'h000, 32'd1);
    wait_bank_state(2'd2, "ON");
    wait_cycles(40);
    counts = delivered;
    upper_traffic(1);
    wait_cycles(TRAFFIC_CYCLES);
    upper_traffic(0);
    wait_cycles(DRAIN_CYCLES);
    check_drained(32, $sformatf("after the power-up by %s", how));
    for (int index = 0; index < TESTED; index++)
      if (CHANNEL[index] >= 32 && delivered[CHANNEL[index]] == counts[CHANNEL[index]])
        fail($sformatf("no event of channel %0d after the power-up by %s", CHANNEL[index], how));
  endtask

  initial begin
    logic [31:0] skew_word [16];
    logic [63:0] enable;
    int          rail_fall_edge;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rail_good = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    evt_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    {smp0_valid, smp1_valid} = '0;
    {smp0_data, smp1_data} = '0;
    {smp2_valid, smp3_valid} = 'x;
    {smp2_data, smp3_data} = 'x;
    foreach (last[index]) last[index] = 1'b0;

    // reset, released mid-cycle: E0 is the next rising edge
    wait_cycles(6);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    e0 = edges + 1;
    traffic_on = 1;
    wait_cycles(4);
    armed = 1;

    // window, skews and enables, then the upper bank on
    axi_write(12'h008, WINDOW);
    skew_word = '{default: '0};
    enable = '0;
    for (int index = 0; index < TESTED; index++) begin
      skew_word[CHANNEL[index] / 4][8 * (CHANNEL[index] % 4) +: 8] = 8'(SKEW[index]);
      enable[CHANNEL[index]] = 1'b1;
    end
    foreach (skew_word[k]) if (skew_word[k] != 0) axi_write(12'h100 + 12'(4 * k), skew_word[k]);
    axi_write(12'h010, enable[31:0]);
    axi_write(12'h014, enable[63:32]);
    upper_known = 1;
    axi_write(12'h000, 32'd1);
    wait_bank_state(2'd2, "ON");
    wait_cycles(40);

    // all 64 channels, then the upper bank idle and drained
    for (int index = 0; index < TESTED; index++) active[index] = 1;
    wait_cycles(TRAFFIC_CYCLES);
    upper_traffic(0);
    wait_cycles(DRAIN_CYCLES);
    check_drained(32, "before the first power-down");

    // off by CTRL, lower bank capturing
    power_down_pending = 1;
    axi_write(12'h000, 32'd0);
    wait_cycles(OFF_CYCLES);
    check_registers(2'd0, "after the power-down by bank_en");
    if (power_downs != 1) fail("isolation did not assert after bank_en was cleared");
    power_up("bank_en");

    // off by rail_good: isolation from the third edge after the fall (R2)
    power_down_pending = 1;
    @(negedge clk);
    #1;
    rail_good = 1'b0;
    rail_fall_edge = edges;
    wait_cycles(OFF_CYCLES);
    check_registers(2'd0, "after the power-down by rail_good");
    if (power_downs != 2) fail("isolation did not assert after rail_good fell");
    else if (iso_edge != rail_fall_edge + 3)
      fail($sformatf("isolation at edge %0d after the fall of rail_good, expected 3", iso_edge - rail_fall_edge));
    power_up("rail");

    // everything drained
    for (int index = 0; index < TESTED; index++) active[index] = 0;
    wait_cycles(DRAIN_CYCLES);
    check_drained(0, "at the end");
    check_registers(2'd2, "at the end");
    for (int index = 0; index < TESTED; index++) begin
      if (delivered[CHANNEL[index]] == 0) fail($sformatf("no event of channel %0d", CHANNEL[index]));
      $display("channel %0d: %0d events", CHANNEL[index], delivered[CHANNEL[index]]);
    end
    if (upper_during_off != 0) fail($sformatf("%0d upper events while the bank was off", upper_during_off));
    if (lower_during_off == 0) fail("no lower event while the bank was off");

    if (failures == 0) begin
      $display("ISONET PASS %0d power-downs with the upper bank forced unknown, %0d events checked, %0d of them while it was off",
               power_downs, delivered.sum(), lower_during_off);
    end else begin
      $display("ISONET FAIL %0d faults", failures);
      $fatal(1, "isolation netlist run");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("ISONET FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
