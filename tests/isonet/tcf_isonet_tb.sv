// Four-state run of the final netlists: the 32-channel stream while the upper bank is off and forced unknown
`timescale 1ns / 1ps

module tcf_isonet_tb;
  import tcf_model_pkg::*;

  localparam real HALF_PERIOD = 4.1665;
  localparam real PERIOD = 2 * HALF_PERIOD;
  localparam int  WINDOW = 24;
  localparam int  REPORTED = 30;
  localparam int  STOP_AFTER = 200;

  // Traffic: one valid word in N makes a transition
  localparam int BACKGROUND = 42;
  localparam int SHARED = 100;
  localparam int HOT = 1;

  // What the stream must reach
  localparam int OFF_EVENTS = 1000;
  localparam int CHANNEL_OFF_EVENTS = 10;
  localparam int DEEPEST = 96;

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

  tcf_model model;

  int failures;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORTED) $error("%s at %0.3f ns", message, $realtime);
  endfunction

  function automatic int errors();
    return failures + model.errors;
  endfunction

  // Clock and edge count
  int edges;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(posedge clk) edges++;

  // Skews of both signs, within the window
  function automatic int skew_of(int channel);
    return (channel * 29 + 7) % 49 - WINDOW;
  endfunction

  // E0 is the first edge with rst_n high
  int e0;

  function automatic longint capture_time(int edge_index);
    return longint'(edge_index - e0 - 2);
  endfunction

  // Isolation as the clamps see it: the first enable to fall asserts it, and it is released
  // once every enable is high again
  bit  isolated = 1;
  bit  isolation_changed;
  real isolation_time;
  int  isolation_edge;
  int  release_edge;
  bit  upper_forced;
  bit  upper_driven;
  bit  force_at_isolation;
  real force_time;
  int  off_lower;
  int  off_figures [2];
  int  releases;

  task automatic force_upper();
    u_force.force_bank();
    upper_forced = 1;
    upper_driven = 0;
    force_time = $realtime;
    off_lower = 0;
  endtask

  task automatic release_upper();
    if (u_force.memories_known() != 0)
      fail($sformatf("%0d SRAM words or read registers of the bank known at the power-up", u_force.memories_known()));
    u_force.release_bank();
    upper_forced = 0;
    upper_driven = 1;
    off_figures[releases++] = off_lower;
  endtask

  always @(u_force.output_enable or u_force.input_enable) begin
    if (!isolated && {u_force.output_enable, u_force.input_enable} !== '1) begin
      isolated = 1;
      isolation_changed = 1;
      isolation_time = $realtime;
      if (force_at_isolation && !upper_forced) force_upper();
    end else if (isolated && {u_force.output_enable, u_force.input_enable} === '1) begin
      isolated = 0;
      isolation_changed = 1;
      isolation_time = $realtime;
    end
  end

  // Stimulus state, set by the sequence below
  int   chance [64];
  bit   sweep [64];
  logic level [64];
  bit   traffic_on;
  int   ready_low;
  bit   ready_steady;

  // Words driven for the next edge, and the outputs seen before it
  bit           driven_valid [4];
  logic [127:0] driven_data [4];
  logic         seen_valid;
  logic [39:0]  seen_data;
  logic         seen_ready;
  logic         seen_phase;
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_arready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;

  function automatic logic [127:0] partition_word(int partition, bit valid);
    logic [127:0] word;
    if (!valid) return 'x;
    for (int local_channel = 0; local_channel < 16; local_channel++) begin
      int         channel;
      logic [7:0] sample;
      channel = 16 * partition + local_channel;
      sample = {8{level[channel]}};
      if (traffic_on && (sweep[channel] || chance[channel] != 0 && $urandom_range(chance[channel] - 1) == 0)) begin
        sweep[channel] = 0;
        sample = 8'($urandom_range(255));
        if (sample == {8{level[channel]}}) sample[$urandom_range(7)] ^= 1'b1;
      end
      level[channel] = sample[7];
      word[8 * local_channel +: 8] = sample;
    end
    return word;
  endfunction

  // Bus master, one access at a time
  localparam int BUS_IDLE = 0;
  localparam int BUS_ADDRESS = 1;
  localparam int BUS_RESPONSE = 2;

  int          bus_state;
  bit          bus_pending;
  bit          bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_data;
  logic [31:0] bus_result;
  int          handshake_edge;

  // A CTRL write that powers the bank up: WAKE at C1 + 3 and the bank's first word at C1 + 20
  bit power_up_by_write;
  int wake_edge;

  // Figures
  int transfers;
  int delivered [64];
  int phase_delivered [64];
  int off_events;
  int upper_after_isolation;
  int transfers_after_isolation;
  int deepest [32];
  int stall_cycles;
  int traffic_cycles;
  bit armed;
  bit reported_output [3][256];
  bit reported_input [1024];

  // rail_good as each rising edge samples it
  logic rail_at_edge;
  always @(posedge clk) rail_at_edge <= rail_good;

  // Account for the rising edge just passed
  function automatic void step();
    int edge_index;
    edge_index = edges;

    // the sequencer and rail_lost at the edge
    if (e0 > 0)
      model.rail_lost_edge(capture_time(edge_index), rail_at_edge);

    // words captured at the edge
    if (e0 > 0 && capture_time(edge_index) >= 0)
      for (int partition = 0; partition < 4; partition++)
        model.capture(partition, capture_time(edge_index), driven_valid[partition], driven_data[partition]);

    // isolation, at the edge that changed it
    if (isolation_changed) begin
      isolation_changed = 0;
      if (isolated) begin
        isolation_edge = edge_index;
        transfers_after_isolation = 0;
      end else begin
        release_edge = edge_index;
      end
      if (upper_forced && force_at_isolation && force_time != isolation_time)
        fail($sformatf("force at %0.3f ns, isolation at %0.3f ns", force_time, isolation_time));
    end

    // event taken at the edge
    if (armed && seen_valid === 1'b1 && seen_ready === 1'b1) begin
      int channel;
      channel = int'(seen_data[37:32]);
      transfers++;
      delivered[channel]++;
      phase_delivered[channel]++;
      if (isolated && isolation_edge < edge_index) begin
        transfers_after_isolation++;
        if (channel >= 32) begin
          upper_after_isolation++;
          if (transfers_after_isolation > 2)
            fail($sformatf("channel %0d event %h after the output stage had emptied", channel, seen_data));
        end
      end
      if (upper_forced && channel < 32) begin
        off_events++;
        off_lower++;
      end
      model.deliver(seen_data, edge_index);
    end
    if (armed && seen_valid === 1'b1 && seen_ready !== 1'b1 && (evt_valid !== 1'b1 || evt_data !== seen_data))
      fail("evt_valid or evt_data changed while evt_ready was low");

    // backlog as the model counts it
    if (upper_forced)
      for (int channel = 0; channel < 32; channel++)
        if (model.undelivered(channel) > deepest[channel]) deepest[channel] = model.undelivered(channel);

    // bus handshakes at configuration clock edges
    if (seen_phase === 1'b1) begin
      if (bus_state == BUS_ADDRESS && bus_write && seen_awready === 1'b1 && seen_wready === 1'b1) begin
        bus_state = BUS_RESPONSE;
        handshake_edge = edge_index;
        model.register_write(bus_address, bus_data, 4'hf, capture_time(edge_index));
        if (power_up_by_write && bus_address == ADDR_CTRL && bus_data[0]) begin
          power_up_by_write = 0;
          wake_edge = edge_index + 3;
          model.bank_power_up_at(capture_time(edge_index) + 20);
        end
      end else if (bus_state == BUS_ADDRESS && !bus_write && seen_arready === 1'b1) begin
        bus_state = BUS_RESPONSE;
      end else if (bus_state == BUS_RESPONSE && bus_write && seen_bvalid === 1'b1) begin
        if (seen_bresp !== RESP_OKAY) fail($sformatf("write of %h answered %b", bus_address, seen_bresp));
        bus_state = BUS_IDLE;
        bus_pending = 0;
      end else if (bus_state == BUS_RESPONSE && !bus_write && seen_rvalid === 1'b1) begin
        if (seen_rresp !== RESP_OKAY) fail($sformatf("read of %h answered %b", bus_address, seen_rresp));
        bus_result = seen_rdata;
        bus_state = BUS_IDLE;
        bus_pending = 0;
      end
    end
  endfunction

  // Outputs known, and every clamp at 0 while isolated: each fault of a clamp is reported once
  function automatic void check_outputs();
    if ($isunknown({evt_valid, evt_data})) fail($sformatf("evt_valid %b evt_data %h", evt_valid, evt_data));
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                    s_axi_rdata, s_axi_rresp, cfg_phase, scan_out}))
      fail("unknown AXI, cfg_phase or scan_out");
    if (!isolated) return;
    for (int index = 0; index < $bits(u_force.output_enable); index++) begin
      if (u_force.output_enable[index] !== 1'b0 && !reported_output[0][index]) begin
        reported_output[0][index] = 1;
        fail($sformatf("output clamp %s: enable %b while isolated", u_force.output_name(index),
                       u_force.output_enable[index]));
      end
      if (u_force.output_clamped[index] !== 1'b0 && !reported_output[1][index]) begin
        reported_output[1][index] = 1;
        fail($sformatf("output clamp %s: output %b with input %b while isolated", u_force.output_name(index),
                       u_force.output_clamped[index], u_force.output_data[index]));
      end
      if (upper_forced && u_force.output_data[index] !== 1'bx && !reported_output[2][index]) begin
        reported_output[2][index] = 1;
        fail($sformatf("output clamp %s: input %b under the force", u_force.output_name(index),
                       u_force.output_data[index]));
      end
    end
    for (int index = 0; index < $bits(u_force.input_enable); index++)
      if ((u_force.input_clamped[index] !== 1'b0 || u_force.input_enable[index] !== 1'b0)
          && !reported_input[index]) begin
        reported_input[index] = 1;
        fail($sformatf("input clamp %s: enable %b, output %b while isolated", u_force.input_name(index),
                       u_force.input_enable[index], u_force.input_clamped[index]));
      end
  endfunction

  // Inputs for the next edge, then the outputs that it will act on
  function automatic void drive();
    for (int partition = 0; partition < 4; partition++) begin
      driven_valid[partition] = $urandom_range(7) != 0;
      driven_data[partition] = partition_word(partition, driven_valid[partition]);
    end
    smp0_valid = driven_valid[0];
    smp1_valid = driven_valid[1];
    smp0_data = driven_data[0];
    smp1_data = driven_data[1];
    if (upper_driven) begin
      smp2_valid = driven_valid[2];
      smp3_valid = driven_valid[3];
      smp2_data = driven_data[2];
      smp3_data = driven_data[3];
    end else begin
      {smp2_valid, smp3_valid} = 'x;
      {smp2_data, smp3_data} = 'x;
    end

    if (ready_low > 0) begin
      evt_ready = 1'b0;
      ready_low--;
    end else begin
      evt_ready = ready_steady || $urandom_range(7) != 0;
    end
    if (traffic_on) begin
      traffic_cycles++;
      if (!evt_ready) stall_cycles++;
    end

    if (bus_state == BUS_IDLE && bus_pending) begin
      bus_state = BUS_ADDRESS;
      s_axi_awvalid = bus_write;
      s_axi_wvalid = bus_write;
      s_axi_awaddr = bus_write ? bus_address : 'x;
      s_axi_wdata = bus_write ? bus_data : 'x;
      s_axi_wstrb = bus_write ? 4'hf : 'x;
      s_axi_arvalid = !bus_write;
      s_axi_araddr = bus_write ? 'x : bus_address;
    end else if (bus_state != BUS_ADDRESS) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_awaddr = 'x;
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
      s_axi_araddr = 'x;
    end

    seen_valid = evt_valid;
    seen_data = evt_data;
    seen_ready = evt_ready;
    seen_phase = cfg_phase;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_arready = s_axi_arready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
  endfunction

  always @(negedge clk) begin
    step();
    if (armed) check_outputs();
    drive();
    if (errors() >= STOP_AFTER) begin
      $display("ISONET FAIL %0d faults, stopped", errors());
      $fatal(1, "isolation netlist run");
    end
  end

  // Sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic bus_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result);
    int start;
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_pending = 1;
    start = edges;
    while (bus_pending && edges - start < 400) @(negedge clk);
    if (bus_pending) fail($sformatf("access to %h never completed", address));
    result = bus_result;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1, address, data, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bus_access(0, address, '0, data);
  endtask

  task automatic wait_bank_state(logic [1:0] state, string name);
    logic [31:0] status;
    for (int reads = 0; reads < 30; reads++) begin
      read_register(ADDR_STATUS, status);
      if (status[1:0] === state) return;
    end
    fail($sformatf("bank state %b, expected %s", status[1:0], name));
  endtask

  // No overflow flag, and STATUS as given, with rail_lost as the model has it
  task automatic check_registers(logic [2:0] status, string phase);
    logic [31:0] data;
    logic [3:0] expected;
    read_register(ADDR_OVF_LO, data);
    if (data !== '0) fail($sformatf("OVF_LO %h %s", data, phase));
    read_register(ADDR_OVF_HI, data);
    if (data !== '0) fail($sformatf("OVF_HI %h %s", data, phase));
    expected = {model.rail_lost, status};
    read_register(ADDR_STATUS, data);
    if (data !== 32'(expected)) fail($sformatf("STATUS %h %s, expected %h", data, phase, expected));
    else $display("STATUS %h %s, rail_lost %0d as the model has it", data, phase, model.rail_lost);
  endtask

  function automatic void set_traffic(int first, int last, int rate);
    for (int channel = first; channel <= last; channel++) chance[channel] = rate;
  endfunction

  task automatic stall(int cycles);
    ready_low = cycles;
  endtask

  function automatic void phase_start();
    foreach (phase_delivered[channel]) phase_delivered[channel] = 0;
  endfunction

  function automatic void check_channels(int first, int last, int least, string phase);
    for (int channel = first; channel <= last; channel++)
      if (phase_delivered[channel] < least)
        fail($sformatf("channel %0d: %0d events %s", channel, phase_delivered[channel], phase));
  endfunction

  // A hot channel makes an event in every valid word. The other three channels of its bank
  // stay quiet meanwhile, because they share its staging port and would make it drop events.
  function automatic void hot(int channel, bit on);
    set_traffic(channel & ~3, channel | 3, on ? 0 : BACKGROUND);
    if (on) chance[channel] = HOT;
  endfunction

  // The time off: a background on every lower channel, and hot channels while evt_ready
  // stalls, so that the lag behind the stalls fills their queues
  task automatic off_period(int first_hot, int second_hot, int third_hot);
    phase_start();
    set_traffic(0, 31, BACKGROUND);
    wait_cycles(150);
    hot(first_hot, 1);
    wait_cycles(20);
    stall(100);
    wait_cycles(120);
    hot(first_hot, 0);
    wait_cycles(450);
    hot(second_hot, 1);
    hot(third_hot, 1);
    stall(80);
    wait_cycles(90);
    hot(second_hot, 0);
    hot(third_hot, 0);
    wait_cycles(750);
    check_channels(0, 31, CHANNEL_OFF_EVENTS, "while the bank was off");
  endtask

  task automatic check_off_events(int index, string how);
    if (off_figures[index] < OFF_EVENTS)
      fail($sformatf("%0d lower events while the bank was off by %s, expected %0d", off_figures[index], how,
                     OFF_EVENTS));
  endtask

  task automatic check_release(int predicted, string how);
    if (isolated) fail($sformatf("isolation not released after the power-up by %s", how));
    else if (release_edge != predicted)
      fail($sformatf("isolation released at edge %0d, expected %0d (power-up by %s)", release_edge, predicted, how));
  endtask

  // Every channel at a steady rate, after one edge on all of them at once
  task automatic on_traffic(int cycles);
    phase_start();
    foreach (sweep[channel]) sweep[channel] = 1;
    set_traffic(0, 63, SHARED);
    wait_cycles(cycles);
  endtask

  function automatic int extreme_skew_channel(bit highest);
    int found;
    found = 0;
    for (int channel = 1; channel < 32; channel++)
      if (highest ? skew_of(channel) > skew_of(found) : skew_of(channel) < skew_of(found)) found = channel;
    return found;
  endfunction

  function automatic int deepest_backlog();
    int most;
    most = 0;
    foreach (deepest[channel]) if (deepest[channel] > most) most = deepest[channel];
    return most;
  endfunction

  function automatic int upper_phase_events();
    int count;
    count = 0;
    for (int channel = 32; channel < 64; channel++) count += phase_delivered[channel];
    return count;
  endfunction

  initial begin
    logic [31:0] skew_word [16];
    logic [31:0] data;
    logic [63:0] flags;
    int          fall_edge;
    real         fall_time;
    int          rise_edge;
    int          upper_events [2];

    model = new();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rail_good = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    evt_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    foreach (level[channel]) level[channel] = 1'b0;
    ready_steady = 1;

    // reset, released mid-cycle: E0 is the next edge
    wait_cycles(6);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    e0 = edges + 1;
    wait_cycles(4);
    armed = 1;

    // window, skews and every channel enabled, then the upper bank on
    write_register(ADDR_WINDOW, WINDOW);
    for (int channel = 0; channel < 64; channel++)
      skew_word[channel / 4][8 * (channel % 4) +: 8] = 8'(skew_of(channel));
    foreach (skew_word[index]) write_register(ADDR_SKEW + 12'(4 * index), skew_word[index]);
    write_register(ADDR_ENABLE_LO, '1);
    write_register(ADDR_ENABLE_HI, '1);
    rail_good = 1'b1;
    upper_driven = 1;
    wait_cycles(4);
    power_up_by_write = 1;
    write_register(ADDR_CTRL, 32'd1);
    wait_bank_state(BANK_ON, "ON");
    check_release(wake_edge + 1, "bank_en");

    // all 64 channels, then a stall so that both banks hold events at the power-down
    traffic_on = 1;
    ready_steady = 0;
    on_traffic(400);
    check_channels(0, 63, 1, "after the first power-up");
    stall(60);
    wait_cycles(60);

    // off by CTRL.bank_en, the bank forced unknown at the edge where isolation asserts
    // (C1 + 3); the board drops the rail once STATUS reads OFF
    model.bank_power_down();
    force_at_isolation = 1;
    write_register(ADDR_CTRL, 32'd0);
    force_at_isolation = 0;
    if (!upper_forced) fail("isolation did not assert after bank_en was cleared");
    else if (isolation_edge != handshake_edge + 3)
      fail($sformatf("isolation at edge %0d after the CTRL write, expected 3", isolation_edge - handshake_edge));
    wait_bank_state(BANK_OFF, "OFF");
    rail_good = 1'b0;
    off_period(6, 21, 13);
    check_registers(3'b000, "after the power-down by bank_en");

    // power-up: the rail back in range, rail_good, then bank_en
    release_upper();
    check_off_events(0, "bank_en");
    wait_cycles(8);
    rail_good = 1'b1;
    wait_cycles(6);
    power_up_by_write = 1;
    write_register(ADDR_CTRL, 32'd1);
    wait_bank_state(BANK_ON, "ON");
    check_release(wake_edge + 1, "bank_en");
    on_traffic(450);
    check_channels(0, 63, 1, "after the power-up by bank_en");
    upper_events[0] = upper_phase_events();
    stall(60);
    wait_cycles(60);

    // off by rail_good, just after an edge: isolation at the third edge (R0 + 2), and the bank
    // forced unknown four core cycles after the fall, when the rail leaves its range
    model.bank_power_down();
    @(posedge clk);
    #0.5;
    fall_time = $realtime;
    fall_edge = edges;
    rail_good = 1'b0;
    fork
      #(4 * PERIOD) force_upper();
    join_none
    wait_cycles(6);
    if (!upper_forced) fail("no force four cycles after rail_good fell");
    else if (force_time - fall_time < 4 * PERIOD - 0.001 || force_time - fall_time > 4 * PERIOD + 0.001)
      fail($sformatf("force %0.3f ns after the fall of rail_good", force_time - fall_time));
    if (!isolated) fail("isolation did not assert after rail_good fell");
    else if (isolation_edge != fall_edge + 3)
      fail($sformatf("isolation at edge %0d after the fall of rail_good, expected 3", isolation_edge - fall_edge));
    else if (isolation_time >= force_time)
      fail("isolation not asserted when the rail left its range");
    off_period(27, 2, 19);
    check_registers(3'b000, "after the power-down by rail_good");

    // power-up with bank_en still set: the rail back in range, then rail_good; the synchronizer
    // sees it at R0, WAKE follows at R0 + 2 and the bank's first word at R0 + 19
    release_upper();
    check_off_events(1, "rail_good");
    wait_cycles(8);
    #1;
    rise_edge = edges + 1;
    model.bank_power_up_at(capture_time(rise_edge + 19));
    rail_good = 1'b1;
    wait_bank_state(BANK_ON, "ON");
    check_release(rise_edge + 3, "rail_good");
    on_traffic(500);

    // everything drained, every channel heard from since the last power-up
    set_traffic(0, 63, 0);
    ready_steady = 1;
    for (int cycles = 0; cycles < 3000 && model.owed_total() != 0; cycles++) wait_cycles(1);
    wait_cycles(50);
    upper_events[1] = upper_phase_events();
    check_channels(0, 63, 1, "after the power-up by rail_good");
    for (int channel = 0; channel < 64; channel++)
      if (model.undelivered(channel) != 0)
        fail($sformatf("channel %0d: %0d events not delivered; next %s", channel, model.undelivered(channel),
                       model.expected_text(channel, 0)));
    read_register(ADDR_OVF_LO, data);
    flags[31:0] = data;
    read_register(ADDR_OVF_HI, data);
    flags[63:32] = data;
    model.final_check(flags);
    if (flags !== '0 || model.lost_total() != 0)
      fail($sformatf("overflow flags %h, %0d events lost", flags, model.lost_total()));
    check_registers(3'b110, "at the end");

    for (int channel = 0; channel < 64; channel += 8)
      $display("channels %0d to %0d: %0d %0d %0d %0d %0d %0d %0d %0d events", channel, channel + 7,
               delivered[channel], delivered[channel + 1], delivered[channel + 2], delivered[channel + 3],
               delivered[channel + 4], delivered[channel + 5], delivered[channel + 6], delivered[channel + 7]);
    $display("off by bank_en: %0d lower events; off by rail_good: %0d; lower skews %0d to %0d",
             off_figures[0], off_figures[1], skew_of(extreme_skew_channel(0)), skew_of(extreme_skew_channel(1)));
    for (int channel = 0; channel < 32; channel++)
      if (deepest[channel] >= DEEPEST / 2) $display("channel %0d: backlog of %0d events", channel, deepest[channel]);
    $display("upper bank: %0d events after the power-up by bank_en, %0d after the power-up by rail_good",
             upper_events[0], upper_events[1]);
    $display("evt_ready low in %0d of %0d cycles; %0d upper events left the output stage after isolation",
             stall_cycles, traffic_cycles, upper_after_isolation);
    if (deepest_backlog() < DEEPEST)
      fail($sformatf("deepest backlog %0d events, expected %0d", deepest_backlog(), DEEPEST));

    if (errors() == 0) begin
      $display("ISONET PASS %0d events checked, %0d of the lower bank while the upper bank was off and unknown",
               transfers, off_events);
    end else begin
      $display("ISONET FAIL %0d faults", errors());
      $fatal(1, "isolation netlist run");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("ISONET FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
