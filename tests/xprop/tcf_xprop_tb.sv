// Four-state reset check of tcf_top: no reset-valued output is unknown after reset
`timescale 1ns / 1ps

module tcf_xprop_tb;

  localparam real HALF_PERIOD = 4.1665;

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

  // scenario
  string order;
  bit    upper_known;
  bit    upper_forced;
  int    failures;
  int    events;
  int    upper_events;
  bit    armed;
  bit    power_down_pending;

  // Clock, unknown at first. With both resets asserted together it stays unknown
  // until well after they are asserted, since the clear must not need it.
  initial begin
    clk = 1'bx;
    if (!$value$plusargs("order=%s", order)) order = "together";
    if (order != "core_first" && order != "cfg_first" && order != "together") begin
      $display("XPROP FAIL unknown order %s", order);
      $fatal(1, "unknown order");
    end
    #(order == "together" ? 40 : 1);
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // output checks, 100 ps after each clock edge
  string names [12] = '{"evt_valid", "evt_data", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                        "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp",
                        "cfg_phase", "scan_out"};
  bit    reported [12];

  function automatic void check_output(int index, logic [39:0] value, int width);
    logic [39:0] mask;
    mask = (40'd1 << width) - 40'd1;
    if ($isunknown(value & mask)) begin
      failures++;
      if (!reported[index]) begin
        reported[index] = 1;
        $error("%s is %h at %0.3f ns (order %s)", names[index], value & mask, $realtime, order);
      end
    end
  endfunction

  task automatic check_outputs();
    check_output(0, 40'(evt_valid), 1);
    check_output(1, evt_data, 40);
    check_output(2, 40'(s_axi_awready), 1);
    check_output(3, 40'(s_axi_wready), 1);
    check_output(4, 40'(s_axi_bvalid), 1);
    check_output(5, 40'(s_axi_bresp), 2);
    check_output(6, 40'(s_axi_arready), 1);
    check_output(7, 40'(s_axi_rvalid), 1);
    check_output(8, 40'(s_axi_rdata), 32);
    check_output(9, 40'(s_axi_rresp), 2);
    check_output(10, 40'(cfg_phase), 1);
    check_output(11, 40'(scan_out), 20);
  endtask

  always @(clk) begin
    #0.1;
    if (armed) check_outputs();
  end

  // Sample words: each channel holds a level that flips now and then, and the word is
  // unknown while not valid. The upper bank's words are unknown while it is off.
  logic [3:0][15:0] level;

  function automatic logic [127:0] sample_word(int partition);
    logic [127:0] word;
    for (int c = 0; c < 16; c++) begin
      if ($urandom_range(127) == 0) level[partition][c] = ~level[partition][c];
      word[8*c +: 8] = {8{level[partition][c]}};
    end
    return word;
  endfunction

  initial level = '0;

  always @(negedge clk) begin
    smp0_valid = $urandom_range(3) != 0;
    smp1_valid = $urandom_range(3) != 0;
    smp0_data = smp0_valid ? sample_word(0) : 'x;
    smp1_data = smp1_valid ? sample_word(1) : 'x;
    if (upper_known) begin
      smp2_valid = $urandom_range(3) != 0;
      smp3_valid = $urandom_range(3) != 0;
      smp2_data = smp2_valid ? sample_word(2) : 'x;
      smp3_data = smp3_valid ? sample_word(3) : 'x;
    end else begin
      smp2_valid = 1'bx;
      smp3_valid = 1'bx;
      smp2_data = 'x;
      smp3_data = 'x;
    end
    evt_ready = $urandom_range(3) != 0;
  end

  // count delivered events
  always @(posedge clk) begin
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      events++;
      if (evt_data[37] === 1'b1) upper_events++;
    end
  end

  // AXI master: payload unknown while valid is low, responses always taken
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A cfg_clk edge follows a core cycle with cfg_phase high; sampled at the falling edge.
  task automatic wait_cfg_handshake(string what);
    int guard;
    logic signal;
    guard = 0;
    forever begin
      @(negedge clk);
      case (what)
        "awready": signal = s_axi_awready;
        "bvalid": signal = s_axi_bvalid;
        "arready": signal = s_axi_arready;
        default: signal = s_axi_rvalid;
      endcase
      if (cfg_phase === 1'b1 && signal === 1'b1) break;
      guard++;
      if (guard > 200) begin
        failures++;
        $error("%s never seen at %0.3f ns (order %s)", what, $realtime, order);
        break;
      end
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    wait_cfg_handshake("awready");
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    wait_cfg_handshake("bvalid");
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    wait_cfg_handshake("arready");
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    wait_cfg_handshake("rvalid");
    data = s_axi_rdata;
  endtask

  // register traffic over the whole map
  logic [11:0] read_addresses [10] = '{12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014,
                                       12'h020, 12'h024, 12'h104, 12'h7f0};

  task automatic register_traffic();
    logic [31:0] data;
    axi_write(12'h010, 32'hffff_ffff);
    axi_write(12'h014, 32'hffff_ffff);
    axi_write(12'h008, 32'h0000_0010);
    axi_write(12'h104, 32'h02fe_0301);
    axi_write(12'h138, 32'h0101_ff00);
    axi_write(12'h3fc, 32'h1234_5678);
    foreach (read_addresses[i]) axi_read(read_addresses[i], data);
  endtask

  task automatic bank_power(bit on, int limit);
    logic [31:0] status;
    axi_write(12'h000, {31'd0, on});
    for (int i = 0; i < limit; i++) begin
      axi_read(12'h004, status);
      if (status[1:0] === (on ? 2'd2 : 2'd0)) return;
    end
    failures++;
    $error("bank state %b after %0d reads, expected %s (order %s)", status[1:0], limit, on ? "ON" : "OFF", order);
  endtask

  // Power-off model of the upper bank: every partition output is unknown
  task automatic force_upper_unknown();
    upper_forced = 1;
    force dut.u_part2.hd_valid = 1'bx;
    force dut.u_part2.hd_data = 'x;
    force dut.u_part2.hd_wm = 'x;
    force dut.u_part2.hd_old = 1'bx;
    force dut.u_part2.hd_active = 1'bx;
    force dut.u_part2.ovf_pulse = 'x;
    force dut.u_part2.scan_out = 'x;
    force dut.u_part3.hd_valid = 1'bx;
    force dut.u_part3.hd_data = 'x;
    force dut.u_part3.hd_wm = 'x;
    force dut.u_part3.hd_old = 1'bx;
    force dut.u_part3.hd_active = 1'bx;
    force dut.u_part3.ovf_pulse = 'x;
    force dut.u_part3.scan_out = 'x;
  endtask

  task automatic release_upper();
    upper_forced = 0;
    release dut.u_part2.hd_valid;
    release dut.u_part2.hd_data;
    release dut.u_part2.hd_wm;
    release dut.u_part2.hd_old;
    release dut.u_part2.hd_active;
    release dut.u_part2.ovf_pulse;
    release dut.u_part2.scan_out;
    release dut.u_part3.hd_valid;
    release dut.u_part3.hd_data;
    release dut.u_part3.hd_wm;
    release dut.u_part3.hd_old;
    release dut.u_part3.hd_active;
    release dut.u_part3.ovf_pulse;
    release dut.u_part3.scan_out;
  endtask

  // The bank is forced unknown in the time step where its isolation asserts
  int power_downs;

  always @(dut.iso_n) begin
    if (dut.iso_n === 4'b0000 && power_down_pending && !upper_forced) begin
      force_upper_unknown();
      upper_known = 0;
      power_downs++;
    end
  end

  // sequence
  initial begin
    rst_n = 1'bx;
    cfg_rst_n = 1'bx;
    {smp0_valid, smp1_valid, smp2_valid, smp3_valid} = 'x;
    {smp0_data, smp1_data, smp2_data, smp3_data} = 'x;
    evt_ready = 1'bx;
    s_axi_awvalid = 1'bx;
    s_axi_wvalid = 1'bx;
    s_axi_arvalid = 1'bx;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    s_axi_bready = 1'bx;
    s_axi_rready = 1'bx;
    rail_good = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    upper_known = 0;

    // both resets asserted, in the scenario's order
    #2;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rail_good = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    case (order)
      "core_first": begin rst_n = 1'b0; #3 cfg_rst_n = 1'b0; end
      "cfg_first": begin cfg_rst_n = 1'b0; #3 rst_n = 1'b0; end
      default: begin rst_n = 1'b0; cfg_rst_n = 1'b0; end
    endcase
    if (order == "together") begin
      #18;
      armed = 1;
      check_outputs();
      #10;
      check_outputs();
    end
    wait_cycles(3);
    armed = 1;
    wait_cycles(5);

    // release, mid-cycle
    case (order)
      "core_first": begin rst_n = 1'b1; wait_cycles(7); cfg_rst_n = 1'b1; end
      "cfg_first": begin cfg_rst_n = 1'b1; wait_cycles(7); rst_n = 1'b1; end
      default: begin rst_n = 1'b1; cfg_rst_n = 1'b1; end
    endcase
    wait_cycles(10);

    // upper bank off, its sample words unknown
    register_traffic();
    wait_cycles(200);

    // upper bank on
    upper_known = 1;
    bank_power(1, 40);
    wait_cycles(300);
    register_traffic();

    // upper bank off, forced unknown from the cycle isolation asserts
    power_down_pending = 1;
    bank_power(0, 10);
    power_down_pending = 0;
    wait_cycles(200);
    register_traffic();

    // rail lost while the bank is on
    release_upper();
    upper_known = 1;
    bank_power(1, 40);
    wait_cycles(100);
    power_down_pending = 1;
    rail_good = 1'b0;
    wait_cycles(8);
    power_down_pending = 0;
    wait_cycles(100);
    axi_write(12'h000, 32'd0);
    rail_good = 1'b1;

    // lone core reset, then lone configuration reset
    rst_n = 1'b0;
    wait_cycles(9);
    rst_n = 1'b1;
    wait_cycles(10);
    register_traffic();
    cfg_rst_n = 1'b0;
    wait_cycles(9);
    cfg_rst_n = 1'b1;
    wait_cycles(10);
    register_traffic();
    wait_cycles(100);

    if (power_downs != 2) begin
      failures++;
      $error("upper bank forced unknown %0d times, not 2 (order %s)", power_downs, order);
    end
    if (events == 0 || upper_events == 0) begin
      failures++;
      $error("%0d events delivered, %0d from the upper bank (order %s)", events, upper_events, order);
    end
    if (failures == 0) begin
      $display("events delivered: %0d, %0d from the upper bank", events, upper_events);
      $display("XPROP PASS order %s", order);
    end else begin
      $display("XPROP FAIL order %s: %0d unknown outputs or faults", order, failures);
      $fatal(1, "X on outputs");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("XPROP FAIL order %s: watchdog", order);
    $fatal(1, "watchdog");
  end

endmodule
