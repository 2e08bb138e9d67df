// Top-level testbench of the timing capture front-end

`timescale 1ns / 1ps

module tcf_tb;
  import tcf_model_pkg::*;

  // Stimulus modes of a channel
  localparam int MODE_HOLD = 0;
  localparam int MODE_TOGGLE = 1;
  localparam int MODE_EDGE = 2;
  localparam int MODE_PERIODIC = 3;
  localparam int MODE_SEVEN = 4;
  localparam int MODE_RANDOM = 5;
  localparam int MODE_SPARSE = 6;

  // evt_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_RARE = 3;

  localparam int ENABLE_SETTLE = 24;

  // Plusargs
  real period_ns;
  string test_name;
  int seed;
  longint watchdog_cycles;

  // Clock
  logic clk;
  real clock_high_ns;
  real clock_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    clock_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    clk = 0;
    forever begin
      #(clock_low_ns) clk = 1;
      #(clock_high_ns) clk = 0;
    end
  end

  // DUT ports
  logic rst_n;
  logic cfg_rst_n;
  logic [127:0] smp_data[4];
  logic smp_valid[4];
  logic evt_valid;
  logic [39:0] evt_data;
  logic evt_ready;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic cfg_phase;
  logic rail_good;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  tcf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .smp0_data(smp_data[0]),
    .smp0_valid(smp_valid[0]),
    .smp1_data(smp_data[1]),
    .smp1_valid(smp_valid[1]),
    .smp2_data(smp_data[2]),
    .smp2_valid(smp_valid[2]),
    .smp3_data(smp_data[3]),
    .smp3_valid(smp_valid[3]),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_phase(cfg_phase),
    .rail_good(rail_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tcf_model model;

  // Random numbers (own generator, so that both simulators repeat a seed)
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // Chance out of 256
  function automatic bit chance(int density);
    return random_below(256) < density;
  endfunction

  // Bench state
  event stepped;
  longint cycle;
  int high_edges;
  int this_edge_index;
  int cfg_high_edges;
  int first_ready_edge;
  int rst_low_edges;
  int last_low_edges;
  int core_clear_edge;
  int cfg_low_edges;
  longint last_rst_fall_cycle;
  int capture_offset;
  bit checks_armed;
  bit capture_armed;
  bit axi_outputs_known;
  logic [127:0] driven_data[4];
  logic driven_valid[4];
  longint current_time;

  // Channel stimulus
  int channel_mode[64];
  int channel_period[64];
  int channel_phase[64];
  int channel_position[64];
  int channel_density[64];
  bit channel_rotate[64];
  logic channel_level[64];
  int channel_edges[64];
  int valid_density[4];
  longint word_count;

  // Event port
  int ready_mode;
  int ready_density;
  int ready_period;
  longint ready_start;
  bit evt_seen_valid;
  bit evt_seen_ready;
  logic [39:0] evt_seen_data;
  longint transfers;
  longint measure_start_cycle;
  longint measure_start_transfers;
  int events_wrapped;

  // Release latency
  int window_seen[64];
  int window_applied[64];
  int window_timer;
  longint last_crowded_time;
  longint last_transfer[4];
  longint latency_hold_until;
  int idle_slots;

  // Early release: the highest watermark reached by each capture time. The
  // core domain counts on for the few edges of a core reset before its clear.
  longint core_time;
  longint reach_value[64];
  longint reach_time[64];
  longint early_checked;
  longint early_free;

  // Edges with evt_ready high that took no event, kept until an event
  // delivered later shows that the design held one then
  localparam int MISS_MARGIN = 64;
  bit miss_armed;
  longint idle_ready_times[$];
  int ready_edges;
  int ready_misses;

  // cfg_phase and the configuration clock
  bit phase_running;
  logic phase_seen;
  int phase_wait;

  // AXI master
  typedef struct {
    bit do_write;
    bit do_read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic [11:0] read_address;
    int w_delay;
  } axi_request_t;

  typedef struct {
    bit done;
    bit aborted;
    bit aw_accepted;
    bit w_accepted;
    bit ar_accepted;
    bit b_received;
    bit r_received;
    longint aw_cycle;
    longint w_cycle;
    longint ar_cycle;
    longint ar_time;
    longint aw_time;
    int aw_edge;
    int ar_edge;
    int aw_cfg_edge;
    int ar_cfg_edge;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    read_class_t read_class;
    logic [31:0] read_expected;
    bit read_known;
    longint read_sample_time;
    int read_epoch;
  } axi_result_t;

  axi_request_t axi_requests[int];
  axi_result_t axi_results[int];
  int axi_queue[$];
  int write_outstanding[$];
  int read_outstanding[$];
  int axi_next_id;
  int axi_presenting;
  int w_countdown;
  bit axi_pipelined;
  bit bready_hold_low;
  bit rready_hold_low;
  bit phase_edge_pending;
  bit check_response_timing;

  typedef struct {
    logic awvalid;
    logic awready;
    logic wvalid;
    logic wready;
    logic bvalid;
    logic bready;
    logic [1:0] bresp;
    logic arvalid;
    logic arready;
    logic rvalid;
    logic rready;
    logic [31:0] rdata;
    logic [1:0] rresp;
  } axi_snapshot_t;

  axi_snapshot_t axi_seen;

  // Figures and results
  bit run_finished;
  longint figure_rate;

  function automatic void bench_fail(string text);
    model.fail($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // Sample words

  function automatic logic [7:0] step_word(int c);
    logic [7:0] word;
    bit make_edge;
    int position;
    make_edge = 0;
    word = {8{channel_level[c]}};
    case (channel_mode[c])
      MODE_TOGGLE: begin
        word = channel_level[c] ? 8'hAA : 8'h55;
        channel_edges[c]++;
        return word;
      end
      MODE_EDGE:
        make_edge = 1;
      MODE_PERIODIC:
        make_edge = ((word_count + channel_phase[c]) % channel_period[c]) == 0;
      MODE_SEVEN:
        make_edge = ((word_count + channel_phase[c]) % 8) != 7;
      MODE_RANDOM:
        if (chance(channel_density[c])) begin
          word = random32();
          channel_level[c] = word[7];
          channel_edges[c]++;
          return word;
        end
      MODE_SPARSE:
        if (random_below(channel_period[c]) == 0) begin
          word = random32();
          channel_level[c] = word[7];
          channel_edges[c]++;
          return word;
        end
      default:
        make_edge = 0;
    endcase
    if (make_edge) begin
      position = channel_rotate[c] ? (channel_position[c] + channel_edges[c] * 3) % 8 : channel_position[c];
      for (int i = 0; i < 8; i++)
        word[i] = i < position ? channel_level[c] : ~channel_level[c];
      channel_level[c] = ~channel_level[c];
      channel_edges[c]++;
    end
    return word;
  endfunction

  function automatic void drive_samples();
    for (int p = 0; p < 4; p++) begin
      if (valid_density[p] >= 256 || chance(valid_density[p])) begin
        smp_valid[p] = 1;
        for (int c = 0; c < 16; c++)
          smp_data[p][8 * c +: 8] = step_word(16 * p + c);
      end else begin
        smp_valid[p] = 0;
        smp_data[p] = {random32(), random32(), random32(), random32()};
      end
    end
    word_count++;
  endfunction

  // AXI master

  function automatic void axi_present(int id);
    axi_request_t request;
    request = axi_requests[id];
    axi_presenting = id;
    if (request.do_write) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = request.write_address;
      s_axi_wdata = request.write_data;
      s_axi_wstrb = request.write_strobe;
      w_countdown = request.w_delay;
      s_axi_wvalid = request.w_delay == 0;
    end
    if (request.do_read) begin
      s_axi_arvalid = 1;
      s_axi_araddr = request.read_address;
    end
  endfunction

  function automatic void axi_abort_all();
    if (axi_presenting >= 0) begin
      axi_results[axi_presenting].done = 1;
      axi_results[axi_presenting].aborted = 1;
    end
    foreach (axi_queue[i]) begin
      axi_results[axi_queue[i]].done = 1;
      axi_results[axi_queue[i]].aborted = 1;
    end
    axi_queue.delete();
    axi_presenting = -1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endfunction

  function automatic void axi_abort_outstanding();
    foreach (write_outstanding[i]) begin
      axi_results[write_outstanding[i]].done = 1;
      axi_results[write_outstanding[i]].aborted = 1;
    end
    foreach (read_outstanding[i]) begin
      axi_results[read_outstanding[i]].done = 1;
      axi_results[read_outstanding[i]].aborted = 1;
    end
    write_outstanding.delete();
    read_outstanding.delete();
  endfunction

  function automatic void axi_finish_check(int id);
    axi_request_t request;
    request = axi_requests[id];
    if ((!request.do_write || axi_results[id].b_received) && (!request.do_read || axi_results[id].r_received))
      axi_results[id].done = 1;
  endfunction

  // A core reset may explain SLVERR only close to a fall of rst_n
  function automatic bit core_reset_near(longint accept_cycle);
    return rst_low_edges > 0 || (last_rst_fall_cycle >= 0 && accept_cycle - last_rst_fall_cycle <= 8);
  endfunction

  // A write response rises at C2, the configuration clock edge after the handshake,
  // and a read response at C3, the one after that
  function automatic void response_timing(axi_snapshot_t now);
    if (cfg_low_edges != 0 || rst_low_edges != 0)
      return;
    if (!axi_seen.bvalid && now.bvalid === 1'b1 && write_outstanding.size() > 0 &&
        axi_results[write_outstanding[0]].aw_edge >= 0 && axi_results[write_outstanding[0]].aw_edge != this_edge_index - 2)
      bench_fail($sformatf("bvalid rose at E%0d for a write accepted at E%0d, expected at E%0d", this_edge_index,
                           axi_results[write_outstanding[0]].aw_edge, axi_results[write_outstanding[0]].aw_edge + 2));
    if (!axi_seen.rvalid && now.rvalid === 1'b1 && read_outstanding.size() > 0 &&
        axi_results[read_outstanding[0]].ar_edge >= 0 && axi_results[read_outstanding[0]].ar_edge != this_edge_index - 4)
      bench_fail($sformatf("rvalid rose at E%0d for a read accepted at E%0d, expected at E%0d", this_edge_index,
                           axi_results[read_outstanding[0]].ar_edge, axi_results[read_outstanding[0]].ar_edge + 4));
  endfunction

  // One configuration clock edge, judged from the values seen before it
  function automatic void axi_edge();
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    aw_fire = axi_seen.awvalid && axi_seen.awready;
    w_fire = axi_seen.wvalid && axi_seen.wready;
    ar_fire = axi_seen.arvalid && axi_seen.arready;
    b_fire = axi_seen.bvalid && axi_seen.bready;
    r_fire = axi_seen.rvalid && axi_seen.rready;

    if (axi_seen.awready !== axi_seen.wready)
      bench_fail("awready and wready differ");

    // No handshake while the core domain is in reset. The domain is cleared
    // right after G1, G2 or G3, after the last handshake that the slave can no
    // longer hold back, and stays in reset until E1. The clear shows at the
    // event port when an event waits there, and from G4 on it has always
    // happened. In test mode the reset bypasses its synchronizer.
    if ((aw_fire || w_fire || ar_fire) && rst_low_edges >= 5)
      bench_fail($sformatf("AXI handshake at G%0d, while the core domain is in reset", rst_low_edges - 1));
    else if ((aw_fire || w_fire || ar_fire) && rst_low_edges >= 1 && core_clear_edge >= 0 &&
             rst_low_edges - 1 > core_clear_edge)
      bench_fail($sformatf("AXI handshake at G%0d, while the core domain is in reset since G%0d", rst_low_edges - 1,
                           core_clear_edge));
    if ((aw_fire || w_fire || ar_fire) && this_edge_index >= 0 && this_edge_index < 2 && last_low_edges >= 4 &&
        !test_mode)
      bench_fail($sformatf("AXI handshake at E%0d, while the core domain is in reset", this_edge_index));
    if ((aw_fire || ar_fire) && cfg_low_edges >= 3)
      bench_fail("AXI address accepted during a configuration reset");
    if (aw_fire && axi_seen.bvalid && !axi_seen.bready)
      bench_fail("write accepted while a write response waits");
    if (ar_fire && axi_seen.rvalid && !axi_seen.rready)
      bench_fail("read accepted while a read response waits");

    // Write response
    if (b_fire) begin
      if (write_outstanding.size() == 0) begin
        bench_fail("write response with no write outstanding");
      end else begin
        int id;
        id = write_outstanding.pop_front();
        axi_results[id].b_received = 1;
        axi_results[id].bresp = axi_seen.bresp;
        if (axi_seen.bresp == RESP_SLVERR && !core_reset_near(axi_results[id].aw_cycle))
          bench_fail($sformatf("SLVERR for a write to %03h outside a core reset",
                               axi_requests[id].write_address));
        else if (axi_seen.bresp != RESP_OKAY && axi_seen.bresp != RESP_SLVERR)
          bench_fail($sformatf("write response %0d", axi_seen.bresp));
        axi_finish_check(id);
      end
    end

    // Read response
    if (r_fire) begin
      if (read_outstanding.size() == 0) begin
        bench_fail("read response with no read outstanding");
      end else begin
        int id;
        id = read_outstanding.pop_front();
        axi_results[id].r_received = 1;
        axi_results[id].rresp = axi_seen.rresp;
        axi_results[id].rdata = axi_seen.rdata;
        if (axi_seen.rresp == RESP_SLVERR) begin
          if (!core_reset_near(axi_results[id].ar_cycle))
            bench_fail($sformatf("SLVERR for a read of %03h outside a core reset", axi_requests[id].read_address));
          if (axi_seen.rdata != 0)
            bench_fail($sformatf("SLVERR read of %03h returned %08h", axi_requests[id].read_address,
                                 axi_seen.rdata));
        end else if (axi_seen.rresp != RESP_OKAY) begin
          bench_fail($sformatf("read response %0d", axi_seen.rresp));
        end else if (axi_results[id].read_known) begin
          case (axi_results[id].read_class)
            READ_EXACT:
              if (axi_seen.rdata !== axi_results[id].read_expected)
                bench_fail($sformatf("read of %03h returned %08h, expected %08h", axi_requests[id].read_address,
                                     axi_seen.rdata, axi_results[id].read_expected));
            READ_TIME:
              model.check_time(axi_seen.rdata, axi_results[id].ar_time + 3, 0);
            READ_STATUS:
              model.check_rail_lost(axi_seen.rdata, axi_results[id].read_sample_time, axi_results[id].read_epoch,
                                    cycle);
            default: ;
          endcase
        end
        axi_finish_check(id);
      end
    end

    // Address and data phases of the request on the bus
    if (axi_presenting >= 0) begin
      int id;
      axi_request_t request;
      id = axi_presenting;
      request = axi_requests[id];
      if (aw_fire) begin
        axi_results[id].aw_accepted = 1;
        axi_results[id].aw_cycle = cycle;
        s_axi_awvalid = 0;
      end
      if (w_fire) begin
        axi_results[id].w_accepted = 1;
        axi_results[id].w_cycle = cycle;
        s_axi_wvalid = 0;
      end
      if (request.do_write && !axi_results[id].w_accepted && !s_axi_wvalid) begin
        if (w_countdown > 0)
          w_countdown--;
        if (w_countdown == 0)
          s_axi_wvalid = 1;
      end
      if ((aw_fire || w_fire) && axi_results[id].aw_accepted && axi_results[id].w_accepted) begin
        if (axi_results[id].aw_cycle != axi_results[id].w_cycle)
          bench_fail("address and data of a write accepted at different edges");
        write_outstanding.push_back(id);
        if (model.registers_known && rst_low_edges == 0)
          model.register_write(request.write_address, request.write_data, request.write_strobe, current_time);
        axi_results[id].aw_time = current_time;
        axi_results[id].aw_edge = this_edge_index;
        axi_results[id].aw_cfg_edge = cfg_high_edges;
      end
      if (ar_fire) begin
        logic [31:0] value;
        axi_results[id].ar_accepted = 1;
        axi_results[id].ar_cycle = cycle;
        axi_results[id].ar_time = current_time;
        axi_results[id].ar_edge = this_edge_index;
        axi_results[id].ar_cfg_edge = cfg_high_edges;
        axi_results[id].read_class = model.register_read(request.read_address, value);
        axi_results[id].read_expected = value;
        axi_results[id].read_known = model.registers_known && rst_low_edges == 0 && high_edges >= 3;
        axi_results[id].read_sample_time = current_time + 2;
        axi_results[id].read_epoch = model.flag_epoch;
        s_axi_arvalid = 0;
        read_outstanding.push_back(id);
      end
      if ((!request.do_write || (axi_results[id].aw_accepted && axi_results[id].w_accepted)) &&
          (!request.do_read || axi_results[id].ar_accepted))
        axi_presenting = -1;
    end
  endfunction

  function automatic void axi_drive();
    if (axi_presenting < 0 && axi_queue.size() > 0 &&
        (axi_pipelined || (write_outstanding.size() == 0 && read_outstanding.size() == 0)))
      axi_present(axi_queue.pop_front());
    s_axi_bready = !bready_hold_low;
    s_axi_rready = !rready_hold_low;
  endfunction

  // Release latency

  function automatic void latency_reset();
    foreach (window_seen[i]) begin
      window_seen[i] = 0;
      window_applied[i] = 0;
    end
    window_timer = 0;
    last_crowded_time = -1000000;
    foreach (last_transfer[p])
      last_transfer[p] = -1000000;
    idle_slots = 0;
  endfunction

  function automatic void reach_reset();
    foreach (reach_time[i]) begin
      reach_time[i] = -1;
      reach_value[i] = 0;
    end
  endfunction

  // The window as the head stage applies it: the partition's port register
  // takes WINDOW three edges after the accepting edge, a rise acts at once and
  // a fall only once the value has stood for L cycles
  function automatic void window_track(longint k);
    int port;
    int previous;
    int applied;
    window_seen[k % 64] = int'(model.window_register[7:0]);
    port = window_seen[(k + 61) % 64];
    previous = window_seen[(k + 60) % 64];
    applied = window_applied[(k + 63) % 64];
    if (port >= applied) begin
      applied = port;
      window_timer = 0;
    end else if (port != previous) begin
      window_timer = 0;
    end else if (window_timer >= LATENCY_BOUND) begin
      applied = port;
    end else begin
      window_timer++;
    end
    window_applied[k % 64] = applied;
  endfunction

  // The widest window that the head stage may apply around capture time k, so
  // that a few cycles of misalignment never make the watermark look later
  function automatic int window_bound(longint k);
    int widest;
    widest = 0;
    for (longint j = k - 4; j <= k + 4 && j <= current_time; j++)
      if (j >= 0 && window_applied[j % 64] > widest)
        widest = window_applied[j % 64];
    return widest;
  endfunction

  // The highest watermark that capture time t has reached, with the narrowest
  // window that the head stage may apply around t. A rise of WINDOW lowers
  // wm_live, but an event passed before the rise may already be on its way
  // out, so the watermark before the rise still counts until wm_live is back.
  function automatic void reach_track(longint t);
    int narrowest;
    longint reach;
    if (t < 0)
      return;
    narrowest = 255;
    for (longint j = t - 4; j <= t + 4; j++)
      if (j >= 0 && window_applied[j % 64] < narrowest)
        narrowest = window_applied[j % 64];
    reach = model.watermark(t, narrowest);
    if (t > 0 && reach_time[(t - 1) % 64] == t - 1 && reach_value[(t - 1) % 64] > reach)
      reach = reach_value[(t - 1) % 64];
    reach_value[t % 64] = reach;
    reach_time[t % 64] = t;
  endfunction

  // An event transferred at the edge of capture time T must have been passed
  // by the watermark of capture time T - RELEASE_EDGES or earlier (the
  // specification's E(n + 7)), unless it is one of a long stall's events
  function automatic void early_check();
    expected_t item;
    longint t;
    if (!model.delivered_found)
      return;
    item = model.delivered_item;
    if (item.unordered) begin
      early_free++;
      return;
    end
    t = core_time - RELEASE_EDGES;
    if (t < 0 || reach_time[t % 64] != t) begin
      bench_fail($sformatf("ch %0d ts %0d (capture %0d) transferred at E%0d, where the bench knows no watermark",
                           int'(evt_seen_data[37:32]), item.ts, item.capture, this_edge_index));
      return;
    end
    early_checked++;
    if (item.full_ts > reach_value[t % 64])
      bench_fail($sformatf({"ch %0d ts %0d (capture %0d) transferred at E%0d, early: the watermark of capture ",
                            "time %0d had reached %0d, %0d samples short of it"}, int'(evt_seen_data[37:32]), item.ts,
                           item.capture, this_edge_index, t, ((reach_value[t % 64] % TS_MODULUS) + TS_MODULUS) % TS_MODULUS,
                           item.full_ts - reach_value[t % 64]));
  endfunction

  // An event captured MISS_MARGIN cycles before an idle edge with evt_ready
  // high, and delivered after it, was due there: the release latency at the
  // largest skew and window is under 60 cycles from the capture
  function automatic void miss_resolve();
    expected_t item;
    int first;
    if (!model.delivered_found)
      return;
    item = model.delivered_item;
    first = idle_ready_times.size();
    while (first > 0 && idle_ready_times[first - 1] >= item.capture + MISS_MARGIN)
      first--;
    for (int i = first; i < idle_ready_times.size(); i++) begin
      ready_misses++;
      if (ready_misses <= 10)
        model.fail($sformatf("evt_ready high at capture time %0d took no event, while ch %0d ts %0d (capture %0d) was held",
                             idle_ready_times[i], int'(evt_seen_data[37:32]), item.ts, item.capture));
    end
    while (idle_ready_times.size() > first)
      void'(idle_ready_times.pop_back());
  endfunction

  // An idle output with evt_ready high means that nothing could be popped two
  // cycles earlier. An event that every watermark had passed by then must
  // have been popped, unless a channel may have been pending, a partition had
  // just turned active, or another partition's event had just left (its head
  // stage shows the hold register for a few cycles after a release).
  function automatic void latency_check();
    longint due;
    longint passed;
    due = current_time - RELEASE_EDGES;
    if (due < LATENCY_BOUND || cycle < latency_hold_until)
      return;
    for (int p = 0; p < 4; p++)
      if (model.partition_alive[p] && model.alive_from[p] > due - 12)
        return;
    passed = model.watermark(due, window_bound(due));
    for (int c = 0; c < 64; c++) begin
      expected_t item;
      bit recent;
      int p;
      p = c / 16;
      if (!model.partition_alive[p] || !model.latency_candidate(c, item))
        continue;
      if (item.capture <= last_crowded_time + 8 || due < item.capture + LATENCY_BOUND || passed < item.full_ts)
        continue;
      recent = 0;
      for (int q = 0; q < 4; q++)
        if (q != p && cycle - last_transfer[q] <= 4)
          recent = 1;
      if (recent)
        continue;
      bench_fail($sformatf("ch %0d ts %0d (capture %0d) not out at E%0d, although every watermark passed it at capture time %0d",
                           c, item.ts, item.capture, this_edge_index, due));
      model.latency_reported(c);
    end
  endfunction

  // One step per falling clock edge: account for the rising edge just
  // passed, check the outputs, then drive the inputs for the next edge
  function automatic void step();
    bit edge_high;
    bit cfg_edge;
    int this_edge;
    axi_snapshot_t now;

    cycle++;
    edge_high = rst_n;
    cfg_edge = phase_edge_pending;
    this_edge = -1;
    if (cfg_edge)
      cfg_high_edges = cfg_rst_n ? cfg_high_edges + 1 : 0;
    if (edge_high) begin
      this_edge = high_edges;
      high_edges++;
      if (rst_low_edges > 0)
        last_low_edges = rst_low_edges;
      rst_low_edges = 0;
    end else begin
      high_edges = 0;
      rst_low_edges++;
    end
    if (cfg_edge)
      cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    current_time = this_edge - capture_offset;
    this_edge_index = this_edge;
    core_time = edge_high ? current_time : core_time + 1;
    if (this_edge == 0)
      reach_reset();
    if (this_edge < 0)
      first_ready_edge = -1;
    else if (cfg_edge && this_edge >= 2 && first_ready_edge < 0)
      first_ready_edge = this_edge;

    // Sequencer and rail_lost at the edge
    if (this_edge >= 0)
      model.rail_lost_edge(current_time, rail_good);

    // Words captured at the edge
    if (capture_armed && this_edge >= capture_offset)
      for (int p = 0; p < 4; p++)
        model.capture(p, this_edge - capture_offset, driven_valid[p], driven_data[p]);

    // Event taken at the edge
    if (checks_armed && evt_seen_valid && evt_seen_ready) begin
      transfers++;
      if (evt_seen_data[23])
        events_wrapped++;
      model.deliver(evt_seen_data, cycle);
      early_check();
      miss_resolve();
      last_transfer[evt_seen_data[37:36]] = cycle;
      idle_slots = 0;
    end

    if (checks_armed && miss_armed && evt_seen_ready) begin
      ready_edges++;
      if (!evt_seen_valid)
        idle_ready_times.push_back(core_time);
    end

    // The core domain's clear in a core reset, seen where the output held an
    // event through the edge just passed and lost it without a transfer
    if (rst_low_edges == 1)
      core_clear_edge = -1;
    if (rst_low_edges >= 1 && core_clear_edge < 0 && evt_seen_valid && !evt_seen_ready && evt_valid !== 1'b1)
      core_clear_edge = rst_low_edges - 1;

    // Release latency
    if (this_edge < 0) begin
      latency_reset();
      reach_track(core_time - 4);
    end else if (capture_armed && this_edge >= capture_offset) begin
      window_track(current_time);
      reach_track(current_time - 4);
      if (model.any_crowded())
        last_crowded_time = current_time;
      if (checks_armed && evt_seen_ready && !evt_seen_valid) begin
        latency_check();
        idle_slots++;
        if (idle_slots == 300)
          model.forget_stale(current_time - 300);
      end
    end
    if (checks_armed && rst_low_edges == 0 && evt_seen_valid && !evt_seen_ready &&
        (evt_valid !== 1'b1 || evt_data !== evt_seen_data))
      bench_fail("evt_valid or evt_data changed while evt_ready was low");
    if (checks_armed && rst_low_edges >= 4 && evt_valid !== 1'b0)
      bench_fail("evt_valid high during a core reset");

    // AXI outputs move only at configuration clock edges
    now.awready = s_axi_awready;
    now.wready = s_axi_wready;
    now.bvalid = s_axi_bvalid;
    now.bresp = s_axi_bresp;
    now.arready = s_axi_arready;
    now.rvalid = s_axi_rvalid;
    now.rdata = s_axi_rdata;
    now.rresp = s_axi_rresp;
    if (checks_armed && !cfg_edge && (rst_n || cfg_rst_n) &&
        (now.awready !== axi_seen.awready || now.wready !== axi_seen.wready || now.bvalid !== axi_seen.bvalid ||
         now.arready !== axi_seen.arready || now.rvalid !== axi_seen.rvalid))
      bench_fail("AXI handshake output changed away from a configuration clock edge");
    if (checks_armed && cfg_edge && axi_outputs_known && cfg_low_edges == 0 && rst_n &&
        ((axi_seen.bvalid && !axi_seen.bready && (now.bvalid !== 1'b1 || now.bresp !== axi_seen.bresp)) ||
         (axi_seen.rvalid && !axi_seen.rready &&
          (now.rvalid !== 1'b1 || now.rdata !== axi_seen.rdata || now.rresp !== axi_seen.rresp))))
      bench_fail("AXI response changed before it was taken");
    if (checks_armed && cfg_edge && axi_outputs_known && check_response_timing)
      response_timing(now);
    if (checks_armed && cfg_edge && axi_outputs_known)
      axi_edge();

    // The slave starts from the simulator's start state, and its clock stops
    // while both resets are low, so the first configuration clock edge is the
    // one that clears it. Its outputs are judged from the next edge on.
    if (cfg_edge)
      axi_outputs_known = 1;
    if (checks_armed && cfg_low_edges >= 2 &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      bench_fail("AXI outputs active during a configuration reset");

    // cfg_phase alternates while either reset is released
    if (checks_armed) begin
      if (!rst_n && !cfg_rst_n) begin
        if (cfg_phase !== 1'b0)
          bench_fail("cfg_phase not low while both resets are asserted");
        phase_running = 0;
        phase_wait = 0;
      end else if (!phase_running) begin
        phase_wait++;
        if (cfg_phase === 1'b1) begin
          phase_running = 1;
          phase_seen = 1;
        end else if (phase_wait > 8) begin
          bench_fail("cfg_phase does not start after a reset release");
          phase_running = 1;
          phase_seen = cfg_phase;
        end
      end else begin
        if (cfg_phase !== ~phase_seen)
          bench_fail("cfg_phase does not alternate");
        phase_seen = cfg_phase;
      end
    end
    phase_edge_pending = cfg_phase === 1'b1;

    // Next values
    drive_samples();
    for (int p = 0; p < 4; p++) begin
      driven_data[p] = smp_data[p];
      driven_valid[p] = smp_valid[p];
    end
    case (ready_mode)
      READY_HIGH: evt_ready = 1;
      READY_LOW: evt_ready = 0;
      READY_RARE: evt_ready = (cycle - ready_start) % ready_period == 0;
      default: evt_ready = chance(ready_density);
    endcase
    evt_seen_valid = evt_valid === 1'b1;
    evt_seen_ready = evt_ready;
    evt_seen_data = evt_data;
    if (checks_armed)
      axi_drive();

    now.awvalid = s_axi_awvalid;
    now.wvalid = s_axi_wvalid;
    now.arvalid = s_axi_arvalid;
    now.bready = s_axi_bready;
    now.rready = s_axi_rready;
    axi_seen = now;

    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      report_and_finish();
    end
  endfunction

  // A clock that starts high falls at time 0, and that edge is no cycle
  always @(negedge clk) begin
    if ($realtime > 0) begin
      step();
      ->stepped;
    end
  end

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(stepped);
  endtask

  function automatic axi_result_t empty_result();
    axi_result_t result;
    result.done = 0;
    result.aborted = 0;
    result.aw_accepted = 0;
    result.w_accepted = 0;
    result.ar_accepted = 0;
    result.b_received = 0;
    result.r_received = 0;
    result.aw_cycle = 0;
    result.w_cycle = 0;
    result.ar_cycle = 0;
    result.ar_time = 0;
    result.aw_time = 0;
    result.aw_edge = -1;
    result.ar_edge = -1;
    result.aw_cfg_edge = -1;
    result.ar_cfg_edge = -1;
    result.bresp = '0;
    result.rresp = '0;
    result.rdata = '0;
    result.read_class = READ_EXACT;
    result.read_expected = '0;
    result.read_known = 0;
    result.read_sample_time = 0;
    result.read_epoch = -1;
    return result;
  endfunction

  task automatic axi_submit(axi_request_t request, output int id);
    id = axi_next_id++;
    axi_requests[id] = request;
    axi_results[id] = empty_result();
    axi_queue.push_back(id);
  endtask

  task automatic axi_wait(int id);
    longint start;
    start = cycle;
    while (!axi_results[id].done) begin
      @(stepped);
      if (cycle - start > 2000) begin
        bench_fail($sformatf("AXI access %0d never completed", id));
        report_and_finish();
      end
    end
  endtask

  function automatic axi_request_t write_request(logic [11:0] address, logic [31:0] data);
    axi_request_t request;
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = address;
    request.write_data = data;
    request.write_strobe = 4'hF;
    return request;
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_request_t request;
    int id;
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = address;
    request.write_data = data;
    request.write_strobe = strobe;
    axi_submit(request, id);
    axi_wait(id);
    if (!axi_results[id].aborted && axi_results[id].bresp != RESP_OKAY)
      bench_fail($sformatf("write to %03h answered %0d", address, axi_results[id].bresp));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_request_t request;
    int id;
    request = '{default: '0};
    request.do_read = 1;
    request.read_address = address;
    axi_submit(request, id);
    axi_wait(id);
    data = axi_results[id].rdata;
    if (!axi_results[id].aborted && axi_results[id].rresp != RESP_OKAY)
      bench_fail($sformatf("read of %03h answered %0d", address, axi_results[id].rresp));
  endtask

  task automatic read_status_flag(output logic [1:0] bank_state, output logic rail, output logic rail_lost);
    logic [31:0] value;
    axi_read(ADDR_STATUS, value);
    bank_state = value[1:0];
    rail = value[2];
    rail_lost = value[3];
    if (value[31:4] != 0 || value[1:0] == 2'd3)
      bench_fail($sformatf("STATUS read %08h", value));
  endtask

  task automatic read_status(output logic [1:0] bank_state, output logic rail);
    logic rail_lost;
    read_status_flag(bank_state, rail, rail_lost);
  endtask

  task automatic expect_status(logic [1:0] bank_state, logic rail);
    logic [1:0] state_seen;
    logic rail_seen;
    read_status(state_seen, rail_seen);
    if (state_seen != bank_state || rail_seen != rail)
      bench_fail($sformatf("STATUS bank state %0d rail %0d, expected %0d and %0d", state_seen, rail_seen,
                           bank_state, rail));
  endtask

  task automatic expect_status_flag(logic [1:0] bank_state, logic rail, logic rail_lost);
    logic [1:0] state_seen;
    logic rail_seen;
    logic flag_seen;
    read_status_flag(state_seen, rail_seen, flag_seen);
    if (state_seen != bank_state || rail_seen != rail || flag_seen != rail_lost)
      bench_fail($sformatf("STATUS bank state %0d rail %0d rail_lost %0d, expected %0d, %0d and %0d", state_seen,
                           rail_seen, flag_seen, bank_state, rail, rail_lost));
  endtask

  task automatic wait_bank_state(logic [1:0] bank_state, int limit);
    logic [1:0] state_seen;
    logic rail_seen;
    longint start;
    start = cycle;
    do begin
      read_status(state_seen, rail_seen);
      if (cycle - start > limit) begin
        bench_fail($sformatf("bank state %0d not reached within %0d cycles (at %0d)", bank_state, limit,
                             state_seen));
        return;
      end
    end while (state_seen != bank_state);
  endtask

  task automatic read_overflow(output logic [63:0] flags);
    logic [31:0] low;
    logic [31:0] high;
    axi_read(ADDR_OVF_LO, low);
    axi_read(ADDR_OVF_HI, high);
    flags = {high, low};
  endtask

  // Both resets asserted, then released one after the other
  task automatic power_on(bit core_first, int gap);
    axi_abort_all();
    axi_abort_outstanding();
    model.core_reset_begin();
    rst_n = 0;
    cfg_rst_n = 0;
    last_rst_fall_cycle = cycle;
    phase_running = 0;
    phase_wait = 0;
    wait_cycles(6);
    checks_armed = 1;
    capture_armed = 1;
    if (core_first) begin
      rst_n = 1;
      model.core_reset_end();
      wait_cycles(gap);
      cfg_rst_n = 1;
      axi_abort_outstanding();
    end else begin
      cfg_rst_n = 1;
      axi_abort_outstanding();
      wait_cycles(gap);
      rst_n = 1;
      model.core_reset_end();
    end
  endtask

  task automatic core_reset(int length);
    model.core_reset_begin();
    rst_n = 0;
    last_rst_fall_cycle = cycle;
    wait_cycles(length);
    rst_n = 1;
    model.core_reset_end();
  endtask

  task automatic configuration_reset(int length);
    axi_abort_all();
    cfg_rst_n = 0;
    wait_cycles(length);
    cfg_rst_n = 1;
    axi_abort_outstanding();
  endtask

  // Enable writes, then wait until the new enables are surely in effect
  task automatic write_enables(logic [63:0] enables);
    logic [63:0] old_enables;
    old_enables = {model.enable_hi, model.enable_lo};
    if (enables[31:0] != old_enables[31:0])
      axi_write(ADDR_ENABLE_LO, enables[31:0]);
    if (enables[63:32] != old_enables[63:32])
      axi_write(ADDR_ENABLE_HI, enables[63:32]);
    for (int c = 0; c < 64; c++)
      if (!model.settled(c))
        settle_after_drain(c);
  endtask

  // A channel enabled while it still held events rises once it has drained
  task automatic settle_after_drain(int c);
    longint start;
    start = cycle;
    while (model.owed(c) > 0 && cycle - start < 5000)
      wait_cycles(1);
    wait_cycles(ENABLE_SETTLE);
    model.settle_channel(c);
  endtask

  task automatic write_skew(int c, int skew);
    logic [31:0] value;
    logic [7:0] byte_value;
    byte_value = skew[7:0];
    value = model.skew_register[c / 4];
    value[8 * (c % 4) +: 8] = byte_value;
    axi_write(ADDR_SKEW + 12'(4 * (c / 4)), value);
  endtask

  task automatic write_all_skews(int skews[64]);
    for (int r = 0; r < 16; r++) begin
      logic [31:0] value;
      for (int j = 0; j < 4; j++)
        value[8 * j +: 8] = skews[4 * r + j][7:0];
      if (value != model.skew_register[r])
        axi_write(ADDR_SKEW + 12'(4 * r), value);
    end
  endtask

  // The power request enters WAKE one edge after the access edge, and the
  // bank's first word is captured 17 edges after WAKE
  task automatic bank_up();
    int id;
    axi_request_t request;
    if (!rail_good) begin
      rail_good = 1;
      wait_cycles(4);
    end
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_CTRL;
    request.write_data = 32'h1;
    request.write_strobe = 4'hF;
    axi_submit(request, id);
    axi_wait(id);
    model.bank_power_up_at(axi_results[id].aw_time + 20);
    wait_bank_state(BANK_ON, 200);
  endtask

  // rail_good rising with the power request set: the synchronizer sees it
  // at the next edge R0, WAKE follows at R0 + 2
  task automatic bank_up_by_rail();
    model.bank_power_up_at(high_edges + 17);
    rail_good = 1;
  endtask

  // The bank's partitions stay active until the sequencer reaches OFF
  function automatic void bank_going_down();
    model.bank_power_down();
    latency_hold_until = cycle + 200;
  endfunction

  task automatic bank_down_by_control();
    bank_going_down();
    axi_write(ADDR_CTRL, 32'h0);
    wait_bank_state(BANK_OFF, 100);
  endtask

  task automatic bank_down_by_rail();
    bank_going_down();
    rail_good = 0;
    wait_bank_state(BANK_OFF, 100);
  endtask

  // rail_good falls in ON and returns: rail_lost is set and stays set
  task automatic rail_cycle_in_on();
    bank_down_by_rail();
    expect_status_flag(BANK_OFF, 0, 1);
    wait_cycles(50);
    bank_up_by_rail();
    wait_bank_state(BANK_ON, 200);
    expect_status_flag(BANK_ON, 1, 1);
  endtask

  // rail_good falls in ON with a STATUS clear at a random distance, and
  // again in WAKE after a random number of cycles, before the bank reaches
  // ON at W + 16. The bank is left on.
  task automatic rail_falls_random();
    int id;
    axi_request_t request;
    int clear_delay;
    int wake_cycles;
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_STATUS;
    request.write_data = random32() | 32'h8;
    request.write_strobe = 4'(random_below(16));
    clear_delay = random_below(12);
    wake_cycles = 1 + random_below(14);
    fork
      begin
        wait_cycles(clear_delay);
        axi_submit(request, id);
        axi_wait(id);
      end
      bank_down_by_rail();
    join
    wait_cycles(random_below(40));
    bank_up_by_rail();
    wait_cycles(wake_cycles);
    bank_going_down();
    rail_good = 0;
    wait_bank_state(BANK_OFF, 100);
    wait_cycles(random_below(40));
    bank_up_by_rail();
    wait_bank_state(BANK_ON, 200);
  endtask

  // The power request cleared in ON with rail_good falling a random number
  // of cycles later, then both restored. The bank is left on.
  task automatic request_and_rail_random();
    int fall_delay;
    fall_delay = random_below(10);
    bank_going_down();
    fork
      axi_write(ADDR_CTRL, 32'h0);
      begin
        wait_cycles(fall_delay);
        rail_good = 0;
      end
    join
    wait_bank_state(BANK_OFF, 100);
    wait_cycles(random_below(40));
    bank_up();
  endtask

  // STATUS writes that must not clear rail_lost: bit 3 without strobe 0,
  // strobe 0 without bit 3, no strobe, and bit 3 at every address one bit
  // away from STATUS that can take it unchanged
  task automatic status_writes_keep(logic [1:0] bank_state, logic rail);
    logic [11:0] neighbours[8];
    logic [31:0] value;
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
    axi_write(ADDR_STATUS, 32'hFFFF_FFF7);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0000);
    neighbours = '{ADDR_CTRL, ADDR_TIME, ADDR_ENABLE_HI, 12'h044, 12'h084, 12'h204, 12'h404, 12'h804};
    foreach (neighbours[i])
      if (neighbours[i] == ADDR_CTRL)
        axi_write(ADDR_CTRL, model.ctrl | 32'h8);
      else if (neighbours[i] == ADDR_ENABLE_HI)
        axi_write(ADDR_ENABLE_HI, model.enable_hi | 32'h8, model.enable_hi[3] ? 4'hF : 4'h0);
      else
        axi_write(neighbours[i], 32'hFFFF_FFFF);
    axi_read(ADDR_CTRL, value);
    expect_status_flag(bank_state, rail, 1);
  endtask

  // A power request cleared near a rail_good fall, one core cycle apart
  // from trial to trial. With D the edge before the fall and A the edge
  // accepting the CTRL write, bank_en clears at A + 2 and the fall reaches
  // rail_good_sync at D + 2 (R1). The flag sets only when bank_en is still
  // high in the cycle after R1, that is when A > D. The bank is taken to
  // WAKE only, so its partitions never run.
  task automatic rail_lost_enable_sweep();
    int id;
    axi_request_t request;
    longint drop_edge;
    int distance;
    bit seen_tie;
    bit seen_after;
    seen_tie = 0;
    seen_after = 0;
    for (int trial = 0; trial < 16; trial++) begin
      rail_good = 1;
      wait_cycles(4);
      axi_write(ADDR_STATUS, 32'h0000_0008, 4'b0001);
      axi_write(ADDR_CTRL, 32'h1);
      wait_cycles(trial % 2 == 0 ? 2 : 3);
      request = '{default: '0};
      request.do_write = 1;
      request.write_address = ADDR_CTRL;
      request.write_data = 32'h0;
      request.write_strobe = 4'hF;
      fork
        begin
          axi_submit(request, id);
          axi_wait(id);
        end
        begin
          wait_cycles(trial / 2 + 1);
          rail_good = 0;
          drop_edge = this_edge_index;
        end
      join
      if (axi_results[id].bresp != RESP_OKAY)
        bench_fail("CTRL write in the enable sweep not answered OKAY");
      distance = int'(axi_results[id].aw_edge - drop_edge);
      seen_tie |= distance == 0;
      seen_after |= distance == 1;
      wait_cycles(8);
      $display("rail_lost enable sweep: CTRL accepted %0d cycles from the fall, flag %0d expected", distance,
               distance > 0);
      expect_status_flag(BANK_OFF, 0, distance > 0);
    end
    if (!seen_tie || !seen_after)
      bench_fail("bank_en sweep did not place the clear on R1 and one cycle later");
  endtask

  // A STATUS clear near a rail_good fall in WAKE. The clear acts at A + 2
  // and the set at D + 3 (R2), and a set wins over a clear of the same
  // cycle, so the flag stays set when A <= D + 1.
  task automatic rail_lost_clear_sweep();
    int id;
    axi_request_t request;
    longint drop_edge;
    int distance;
    bit seen_tie;
    bit seen_after;
    seen_tie = 0;
    seen_after = 0;
    axi_write(ADDR_CTRL, 32'h1);
    for (int trial = 0; trial < 16; trial++) begin
      rail_good = 1;
      wait_cycles(trial % 2 == 0 ? 6 : 7);
      request = '{default: '0};
      request.do_write = 1;
      request.write_address = ADDR_STATUS;
      request.write_data = 32'h0000_0008;
      request.write_strobe = 4'hF;
      fork
        begin
          axi_submit(request, id);
          axi_wait(id);
        end
        begin
          wait_cycles(trial / 2 + 1);
          rail_good = 0;
          drop_edge = this_edge_index;
        end
      join
      if (axi_results[id].bresp != RESP_OKAY)
        bench_fail("STATUS write in the clear sweep not answered OKAY");
      distance = int'(axi_results[id].aw_edge - drop_edge);
      seen_tie |= distance == 1;
      seen_after |= distance == 2;
      wait_cycles(8);
      $display("rail_lost clear sweep: STATUS accepted %0d cycles from the fall, flag %0d expected", distance,
               distance <= 1);
      expect_status_flag(BANK_OFF, 0, distance <= 1);
    end
    if (!seen_tie || !seen_after)
      bench_fail("rail_lost clear sweep did not place the clear on the set and one cycle later");
    axi_write(ADDR_CTRL, 32'h0);
  endtask

  function automatic void set_mode(logic [63:0] channels, int mode);
    for (int c = 0; c < 64; c++)
      if (channels[c])
        channel_mode[c] = mode;
  endfunction

  function automatic void set_periodic(int c, int period, int phase, bit rotate);
    channel_mode[c] = MODE_PERIODIC;
    channel_period[c] = period;
    channel_phase[c] = phase;
    channel_rotate[c] = rotate;
  endfunction

  function automatic void hold_all();
    for (int c = 0; c < 64; c++)
      channel_mode[c] = MODE_HOLD;
  endfunction

  // One edge on each chosen channel, in words one after the other, then
  // each channel back to its own mode
  task automatic fire(logic [63:0] channels, int words = 1);
    int modes[64];
    bit rotates[64];
    modes = channel_mode;
    rotates = channel_rotate;
    for (int c = 0; c < 64; c++)
      if (channels[c])
        channel_rotate[c] = 0;
    set_mode(channels, MODE_EDGE);
    wait_cycles(words);
    for (int c = 0; c < 64; c++)
      if (channels[c]) begin
        channel_mode[c] = modes[c];
        channel_rotate[c] = rotates[c];
      end
  endtask

  // Local channel c of every bank in every partition
  function automatic logic [63:0] every_bank(int c);
    logic [63:0] channels;
    channels = '0;
    for (int b = 0; b < 16; b++)
      channels[4 * b + c] = 1;
    return channels;
  endfunction

  // A lone edge whose timestamp lies exactly on the watermark of the given
  // window, or the given number of samples below it, so that it leaves at the
  // first edge the release latency allows
  task automatic latency_probe(int c, int window, int below = 0);
    int offset;
    offset = window + int'(model.applied_skew[c]) + below;
    channel_position[c] = ((-offset) % 8 + 8) % 8;
    fire(64'd1 << c);
  endtask

  // A core reset between two clock edges. In test mode rst_n clears the
  // registers directly, so the pulse needs no edge, and the next edge is E0.
  task automatic core_reset_pulse();
    @(stepped);
    #(clock_low_ns / 4.0);
    model.core_reset_begin();
    rst_n = 0;
    last_rst_fall_cycle = cycle;
    #(clock_low_ns / 4.0);
    rst_n = 1;
    high_edges = 0;
    first_ready_edge = -1;
    evt_seen_valid = 0;
    model.core_reset_end();
    latency_reset();
  endtask

  // Wait until every owed event is out and the port stays quiet
  task automatic wait_drain(int limit);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    ready_mode = READY_HIGH;
    while (cycle - start < limit) begin
      @(stepped);
      quiet = evt_valid === 1'b1 ? 0 : quiet + 1;
      if (quiet >= 200 && model.owed_total() == 0)
        break;
      if (quiet >= 600)
        break;
    end
  endtask

  function automatic void measure_begin();
    measure_start_cycle = cycle;
    measure_start_transfers = transfers;
  endfunction

  function automatic void measure_end();
    longint length;
    length = cycle - measure_start_cycle;
    figure_rate = length > 0 ? (transfers - measure_start_transfers) * 1000 / length : 0;
    $display("FIGURE out_events_per_kcycle %0d", figure_rate);
  endfunction

  // End of a run: drain, read the overflow flags, judge
  task automatic finish_run(int drain_limit = 20000);
    logic [63:0] flags;
    hold_all();
    wait_drain(drain_limit);
    read_overflow(flags);
    model.final_check(flags);
    report_and_finish();
  endtask

  function automatic void report_and_finish();
    if (run_finished)
      return;
    run_finished = 1;
    $display("summary: test %s, %0d cycles, %0d events made, %0d delivered, %0d lost", test_name, cycle,
             model.made_count, model.delivered_total, model.lost_total());
    $display("rail_lost: %0d STATUS reads judged, %0d sets, %0d clears", model.flag_reads_judged, model.flag_sets,
             model.flag_clears);
    $display("early release: %0d events checked against the release latency, %0d of long stalls left out",
             early_checked, early_free);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", model.errors, model.first_error);
    $finish;
  endfunction

  // Runs

  // Common setup: resets, register contents, bank power
  task automatic start_up(bit bank_on, logic [63:0] enables, int window, int skews[64]);
    rail_good = bank_on;
    power_on(1, 3);
    if (window != 0)
      axi_write(ADDR_WINDOW, 32'(window));
    write_all_skews(skews);
    write_enables(enables);
    if (bank_on)
      bank_up();
  endtask

  function automatic void zero_skews(output int skews[64]);
    for (int c = 0; c < 64; c++)
      skews[c] = 0;
  endfunction

  // Every channel toggling each sample while the queues fill, then the
  // output saturated
  task automatic run_workload();
    int skews[64];
    real capture_ns;
    watchdog_cycles = 16000;
    zero_skews(skews);
    start_up(1, '1, 0, skews);
    ready_mode = READY_HIGH;
    wait_cycles(10);

    // Fill window: the first queue write follows the first toggling word
    // by a few cycles, and a queue can't be full before 128 writes at one
    // write every four cycles
    set_mode('1, MODE_TOGGLE);
    capture_ns = $realtime + period_ns + clock_low_ns;
    $display("FIGURE fill_start_ns %0d", longint'(capture_ns + 8.0 * period_ns));
    $display("FIGURE fill_end_ns %0d", longint'(capture_ns + 512.0 * period_ns));
    wait_cycles(600);

    measure_begin();
    wait_cycles(2000);
    measure_end();
    finish_run(12000);
  endtask

  // One channel with an edge in every word
  task automatic run_single();
    int skews[64];
    logic [63:0] flags;
    longint start;
    watchdog_cycles = 20000;
    zero_skews(skews);
    skews[37] = -3;
    start_up(1, '1, 8, skews);
    ready_mode = READY_HIGH;
    wait_cycles(10);

    channel_mode[37] = MODE_EDGE;
    channel_rotate[37] = 1;
    start = transfers;
    while (transfers == start)
      wait_cycles(1);
    wait_cycles(100);
    measure_begin();
    wait_cycles(2000);
    measure_end();
    hold_all();
    wait_drain(2000);
    read_overflow(flags);
    if (flags != 0 || model.lost_total() != 0)
      bench_fail($sformatf("a lone channel with an edge in every word lost events: flags %016h", flags));

    // Read port of every bank: a burst on channel a leaves the read turn just
    // after a, then a lone event on channel x finds its head buffer empty, at
    // each distance from the turn
    for (int a = 0; a < 4; a++)
      for (int x = 0; x < 4; x++) begin
        fire(every_bank(a), 3);
        wait_cycles(30);
        fire(every_bank(x));
        wait_cycles(30);
      end

    // Two channels of one bank sharing its read port, an edge every second
    // and every third word, well within the port's rate: channel 4b and each
    // of the others in turn, and channel 4b alone. A request that the
    // arbiter passes over would starve the busier channel until its queue
    // overflows.
    for (int b = 0; b < 4; b++)
      for (int y = 0; y < 4; y++) begin
        set_periodic(4 * b, y == 0 ? 2 : 3, 0, 1);
        if (y != 0)
          set_periodic(4 * b + y, 2, 1, 1);
        wait_cycles(600);
        hold_all();
      end
    wait_drain(2000);
    read_overflow(flags);
    if (flags != 0 || model.lost_total() != 0)
      bench_fail($sformatf("events lost with two channels of one bank within the read port's rate: flags %016h",
                           flags));

    // Release latency: lone events on the watermark of an odd window, whose
    // low three bits are all set, in every bank of every partition
    axi_write(ADDR_WINDOW, 32'd9);
    wait_cycles(60);
    for (int i = 0; i < 16; i++) begin
      latency_probe(16 * (i % 4) + 4 * (i / 4) + i % 4, 9);
      wait_cycles(40);
    end

    // One sample below that odd watermark, on every channel: the timestamp
    // ends in a clear bit where the watermark ends in a set one, so the
    // borrow out of the lowest bits decides the compare
    for (int c = 0; c < 64; c++) begin
      latency_probe(c, 9, 1);
      wait_cycles(40);
    end

    // The same while a fall of the window waits L cycles before it acts
    fork
      begin
        wait_cycles(18);
        axi_write(ADDR_WINDOW, 32'd1);
      end
      for (int i = 0; i < 8; i++) begin
        latency_probe(16 * (i % 4) + 3 * i % 16, 9);
        wait_cycles(6);
      end
    join
    wait_cycles(100);
    finish_run();
  endtask

  // 32-channel model: the bank is never powered, its sample buses toggle
  task automatic run_bank_off();
    int skews[64];
    watchdog_cycles = 8000;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(85) - 24;
    start_up(0, '1, 24, skews);
    expect_status(BANK_OFF, 0);

    for (int c = 0; c < 32; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = 5;
    end
    set_periodic(3, 7, 0, 1);
    set_periodic(20, 5, 2, 1);
    for (int c = 32; c < 64; c++)
      channel_mode[c] = MODE_TOGGLE;
    valid_density[0] = 230;
    valid_density[1] = 240;
    ready_mode = READY_RANDOM;
    ready_density = 200;
    wait_cycles(1000);

    // rail_good rises and falls without a power request
    rail_good = 1;
    wait_cycles(8);
    expect_status_flag(BANK_OFF, 1, 0);
    rail_good = 0;
    wait_cycles(8);
    expect_status_flag(BANK_OFF, 0, 0);

    // A power request without rail_good leaves the bank off
    axi_write(ADDR_CTRL, 32'h1);
    wait_cycles(100);
    expect_status_flag(BANK_OFF, 0, 0);
    wait_cycles(700);
    expect_status_flag(BANK_OFF, 0, 0);
    finish_run();
  endtask

  function automatic void light_traffic(int density);
    for (int c = 0; c < 64; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = density;
    end
    set_periodic(2, 9, 0, 1);
    set_periodic(21, 11, 3, 1);
    set_periodic(38, 7, 1, 1);
    set_periodic(55, 13, 5, 1);
  endfunction

  // Upper bank power cycles in mid-traffic
  task automatic run_bank_cycle();
    int skews[64];
    logic [1:0] state_seen;
    logic rail_seen;
    logic [31:0] value;
    logic [63:0] flags;
    int upper_events;
    int accepted;
    bit ready_seen;
    bit wake_seen;
    bit chains_seen;
    int alternations;
    longint pulse_time;
    logic [3:0] previous_out;
    longint start;
    watchdog_cycles = 14000;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(65) - 32;

    // Test mode with scan_en low: isolation off, the bank clock on and the
    // bank reset following the core reset, so the upper bank captures with
    // CTRL clear. The resets bypass their synchronizers, so the word captured
    // at E0 has capture time 0.
    test_mode = 1;
    capture_offset = 0;
    rail_good = 0;
    power_on(1, 3);
    model.bank_power_up_at(0);

    // A core reset pulse while bank 3 of partition 0 reads its queues in
    // every cycle: no read in flight may outlive it. A stale event would leave
    // once the watermark passes its old timestamp. The skews are written only
    // after the pulse, because it clears them between two edges, and the
    // channels' assertion that a held channel keeps its skew would see that.
    write_enables('1);
    set_mode(64'h0000_0000_0000_F000, MODE_EDGE);
    wait_cycles(40);
    pulse_time = current_time;
    core_reset_pulse();
    model.bank_power_up_at(0);
    hold_all();
    while (current_time < pulse_time + 80)
      wait_cycles(1);
    axi_write(ADDR_WINDOW, 32'd32);
    write_all_skews(skews);
    write_enables('1);
    light_traffic(2);
    ready_mode = READY_RANDOM;
    ready_density = 230;
    wait_cycles(300);
    axi_read(ADDR_CTRL, value);
    axi_read(ADDR_TIME, value);
    hold_all();
    wait_drain(2000);
    read_overflow(flags);
    model.final_check(flags);
    upper_events = 0;
    for (int c = 32; c < 64; c++)
      upper_events += model.delivered[c];
    if (upper_events == 0)
      bench_fail("no event of the upper bank in test mode with CTRL clear");

    // Shift mode: scan_en opens the configuration clock gate, so the
    // configuration registers move on every core edge, as every other
    // register does. A netlist with its scan chains stitched shifts them: a
    // 1010... pattern fed into each of the top's chains (16 to 19, which hold
    // the AXI slave's registers on the configuration clock) must then leave
    // it alternating on every edge, which it does only if every register of
    // the chain moves on every core edge. The RTL ties scan_out low, since
    // its chains are stitched in layout; there the slave runs on every core
    // edge instead, and a read held on the bus is accepted every five core
    // cycles rather than every five configuration cycles.
    checks_armed = 0;
    capture_armed = 0;
    scan_en = 1;
    chains_seen = 0;
    alternations = 0;
    previous_out = scan_out[19:16];
    for (int k = 0; k < 700; k++) begin
      scan_in[19:16] = {4{k[0]}};
      wait_cycles(1);
      if (scan_out[19:16] !== 4'b0000)
        chains_seen = 1;
      if (k >= 636)
        for (int c = 0; c < 4; c++)
          if (scan_out[16 + c] !== 1'bx && scan_out[16 + c] !== previous_out[c])
            alternations++;
      previous_out = scan_out[19:16];
    end
    scan_in = '0;
    if (chains_seen) begin
      if (alternations != 4 * 64)
        bench_fail($sformatf("%0d of 256 shift edges moved the pattern at the top's scan outputs, expected all",
                             alternations));
    end else begin
      s_axi_araddr = ADDR_CTRL;
      s_axi_rready = 1;
      s_axi_arvalid = 1;
      accepted = 0;
      ready_seen = 0;
      repeat (40) begin
        wait_cycles(1);
        if (s_axi_arready === 1'b1 && !ready_seen)
          accepted++;
        ready_seen = s_axi_arready === 1'b1;
      end
      s_axi_arvalid = 0;
      wait_cycles(10);
      if (accepted < 7)
        bench_fail($sformatf("%0d reads accepted in 40 core cycles of shift mode, expected 8", accepted));
    end
    scan_en = 0;
    test_mode = 0;
    capture_offset = 2;

    start_up(1, '1, 32, skews);
    light_traffic(2);
    ready_mode = READY_RANDOM;
    ready_density = 230;
    wait_cycles(400);

    // rail_good falls in ON
    bank_down_by_rail();
    expect_status_flag(BANK_OFF, 0, 1);

    // Writes that keep rail_lost, then its write-one-to-clear
    status_writes_keep(BANK_OFF, 0);
    axi_write(ADDR_STATUS, 32'h0000_0008, 4'b0001);
    expect_status_flag(BANK_OFF, 0, 0);
    wait_cycles(300);

    // rail_good rises with the power request still set, and falls in WAKE
    bank_up_by_rail();
    wake_seen = 0;
    start = cycle;
    do begin
      read_status(state_seen, rail_seen);
      if (state_seen == BANK_ON)
        bench_fail("bank reached ON although rail_good was to fall in WAKE");
    end while (state_seen != BANK_WAKE && cycle - start < 60);
    if (state_seen == BANK_WAKE)
      wake_seen = 1;
    bank_going_down();
    rail_good = 0;
    if (!wake_seen)
      bench_fail("bank state WAKE never seen after rail_good rose");
    start = cycle;
    do begin
      read_status(state_seen, rail_seen);
      if (state_seen == BANK_ON)
        bench_fail("bank reached ON after rail_good fell in WAKE");
    end while (state_seen != BANK_OFF && cycle - start < 100);
    wait_cycles(60);
    expect_status_flag(BANK_OFF, 0, 1);
    wait_cycles(200);

    // Power-up through rail_good, the power request still set; channel 49
    // has an edge in every word, so the first word captured is checked
    channel_mode[49] = MODE_EDGE;
    bank_up_by_rail();
    wait_bank_state(BANK_ON, 200);
    wait_cycles(20);
    channel_mode[49] = MODE_RANDOM;

    // rail_lost outlives the power-up, and STATUS writes leave the bank on
    expect_status_flag(BANK_ON, 1, 1);
    status_writes_keep(BANK_ON, 1);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status_flag(BANK_ON, 1, 0);
    wait_cycles(500);

    // Power request cleared in ON
    bank_down_by_control();
    expect_status_flag(BANK_OFF, 1, 0);
    wait_cycles(300);

    // rail_good falls with the bank off
    rail_good = 0;
    wait_cycles(8);
    expect_status_flag(BANK_OFF, 0, 0);

    // bank_en and rail_lost clears around a rail_good fall
    rail_lost_enable_sweep();
    rail_lost_clear_sweep();

    // Power request set again: 64-channel capture restored
    channel_mode[33] = MODE_EDGE;
    bank_up();
    wait_cycles(20);
    channel_mode[33] = MODE_RANDOM;
    expect_status(BANK_ON, 1);
    wait_cycles(600);
    finish_run();
  endtask

  function automatic string response_name(int response);
    if (response == RESP_OKAY)
      return "OKAY";
    if (response == RESP_SLVERR)
      return "SLVERR";
    return $sformatf("%0d", response);
  endfunction

  // Lone core resets while the master presents each access as soon as the
  // previous response is taken, bready and rready high: writes, reads, and
  // both together, with rst_n falling at every core edge of their cycle. An
  // event waits at the output with evt_ready low to show the edge of the core
  // domain's clear. An access gets SLVERR exactly when its pulse comes after
  // the clear (a write's pulse is the cycle after its handshake, a read's the
  // one after that), and the access that waits through the reset is accepted
  // one configuration cycle after the first configuration clock edge at or
  // after E2.
  task automatic core_reset_sweep();
    string kind_names[3];
    int in_reset;
    int trials;
    kind_names = '{"writes", "reads", "writes and reads"};
    trials = 0;
    in_reset = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < (kind == 0 ? 8 : 10); phase++) begin
        int ids[4];
        axi_request_t request;
        longint g0_cycle;
        longint rise_cycle;
        bit waited;
        bit accepted_in_reset;
        string text;

        // An event of channel 0 held at the output
        axi_write(ADDR_ENABLE_LO, 32'h1);
        ready_mode = READY_LOW;
        fire(64'h1);
        for (int i = 0; i < 100 && evt_valid !== 1'b1; i++)
          wait_cycles(1);
        if (evt_valid !== 1'b1)
          bench_fail("no event waits at the output before the core reset");

        for (int i = 0; i < 4; i++) begin
          request = '{default: '0};
          request.do_write = kind != 1;
          request.write_address = ADDR_WINDOW;
          request.write_data = 32'(phase + i);
          request.write_strobe = 4'hF;
          request.do_read = kind != 0;
          request.read_address = i % 2 == 0 ? ADDR_TIME : ADDR_WINDOW;
          axi_submit(request, ids[i]);
        end
        while (!axi_results[ids[0]].aw_accepted && !axi_results[ids[0]].ar_accepted)
          wait_cycles(1);
        wait_cycles(phase);
        model.core_reset_begin();
        rst_n = 0;
        last_rst_fall_cycle = cycle;
        g0_cycle = cycle + 1;
        wait_cycles(12);
        rst_n = 1;
        rise_cycle = cycle;
        model.core_reset_end();
        ready_mode = READY_HIGH;
        axi_wait(ids[3]);
        if (core_clear_edge < 0)
          bench_fail("the core domain's clear did not show at the event port");
        else if (core_clear_edge < 1 || core_clear_edge > 3)
          bench_fail($sformatf("core domain cleared after G%0d, expected after G1, G2 or G3", core_clear_edge));

        waited = 0;
        accepted_in_reset = 0;
        text = "";
        foreach (ids[i])
          for (int part = 0; part < 2; part++) begin
            bit read;
            string access;
            int edge_index;
            int d;
            int response;
            int expected_response;
            read = part == 1;
            access = "write";
            if (read)
              access = "read";
            if (read ? !axi_requests[ids[i]].do_read : !axi_requests[ids[i]].do_write)
              continue;
            edge_index = read ? axi_results[ids[i]].ar_edge : axi_results[ids[i]].aw_edge;
            d = int'((read ? axi_results[ids[i]].ar_cycle : axi_results[ids[i]].aw_cycle) - g0_cycle);
            response = read ? axi_results[ids[i]].rresp : axi_results[ids[i]].bresp;
            if (d > rise_cycle - g0_cycle) begin
              text = {text, $sformatf(" %s E%0d", access, edge_index)};
              if (!waited && edge_index != first_ready_edge + 2)
                bench_fail($sformatf("access waiting through a core reset accepted at E%0d, expected E%0d",
                                     edge_index, first_ready_edge + 2));
              expected_response = RESP_OKAY;
            end else begin
              text = {text, $sformatf(" %s G%0d", access, d)};
              accepted_in_reset |= d > core_clear_edge;
              expected_response = core_clear_edge <= d + 1 + part ? RESP_SLVERR : RESP_OKAY;
            end
            text = {text, " ", response_name(response)};
            if (response != expected_response)
              bench_fail($sformatf("%s accepted at G%0d answered %0d, expected %0d with the clear after G%0d",
                                   access, d, response, expected_response, core_clear_edge));
            if (part == 1 || !axi_requests[ids[i]].do_read)
              waited |= d > rise_cycle - g0_cycle;
          end
        if (!waited)
          bench_fail("no access waited through the core reset");
        trials++;
        if (accepted_in_reset)
          in_reset++;
        $display("core reset sweep: %s, rst_n low %0d edges after the first handshake, cleared after G%0d:%s",
                 kind_names[kind], phase + 1, core_clear_edge, text);
      end
    $display("core reset sweep: %0d of %0d lone core resets accepted an access in reset", in_reset, trials);
  endtask

  // Each reset alone in mid-traffic, lone core resets under back-to-back
  // accesses, and both power-on orders
  task automatic run_resets();
    int skews[64];
    int id;
    axi_request_t request;
    logic [31:0] value;
    watchdog_cycles = 14000;
    check_response_timing = 1;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(81) - 40;

    // Power-on, core reset released first
    rail_good = 1;
    power_on(1, 7);
    request = '{default: '0};
    request.do_read = 1;
    request.read_address = ADDR_TIME;
    axi_submit(request, id);
    axi_wait(id);
    if (axi_results[id].ar_cfg_edge != 4)
      bench_fail($sformatf("read after the power-on accepted at F%0d, expected F3", axi_results[id].ar_cfg_edge - 1));
    axi_write(ADDR_WINDOW, 32'd40);
    write_all_skews(skews);
    write_enables('1);
    bank_up();
    light_traffic(2);
    ready_mode = READY_RANDOM;
    ready_density = 180;
    wait_cycles(400);
    rail_cycle_in_on();

    // Core reset alone, a write waiting on the bus through it
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_WINDOW;
    request.write_data = 32'h0000_0055;
    request.write_strobe = 4'hF;
    model.core_reset_begin();
    rst_n = 0;
    last_rst_fall_cycle = cycle;
    wait_cycles(3);
    axi_submit(request, id);
    wait_cycles(5);
    rst_n = 1;
    model.core_reset_end();
    axi_wait(id);
    if (axi_results[id].bresp != RESP_OKAY)
      bench_fail("write in the first cycle after a core reset not answered OKAY");
    if (axi_results[id].aw_edge != first_ready_edge + 2)
      bench_fail($sformatf("write after a core reset accepted at E%0d, expected E%0d", axi_results[id].aw_edge,
                           first_ready_edge + 2));
    axi_read(ADDR_WINDOW, value);
    axi_read(ADDR_ENABLE_LO, value);
    axi_read(ADDR_SKEW + 12'h004, value);
    axi_read(ADDR_CTRL, value);
    axi_read(ADDR_TIME, value);
    expect_status_flag(BANK_OFF, 1, 0);
    core_reset_sweep();

    // Traffic again after the core reset
    write_all_skews(skews);
    axi_write(ADDR_WINDOW, 32'd40);
    write_enables('1);
    bank_up();
    wait_cycles(400);
    rail_cycle_in_on();

    // Configuration reset alone, a read in flight
    request = '{default: '0};
    request.do_read = 1;
    request.read_address = ADDR_ENABLE_HI;
    axi_submit(request, id);
    wait_cycles(1);
    cfg_rst_n = 0;
    axi_abort_all();
    wait_cycles(4);
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_SKEW;
    request.write_data = model.skew_register[0];
    request.write_strobe = 4'hF;
    axi_submit(request, id);
    wait_cycles(5);
    cfg_rst_n = 1;
    axi_abort_outstanding();
    axi_wait(id);
    if (axi_results[id].aborted || axi_results[id].bresp != RESP_OKAY)
      bench_fail("write in the first cycle after a configuration reset not answered OKAY");
    if (axi_results[id].aw_cfg_edge != 4)
      bench_fail($sformatf("write after a configuration reset accepted at F%0d, expected F3",
                           axi_results[id].aw_cfg_edge - 1));
    axi_read(ADDR_WINDOW, value);
    axi_read(ADDR_ENABLE_HI, value);
    axi_read(ADDR_CTRL, value);
    expect_status_flag(BANK_ON, 1, 1);
    wait_cycles(400);

    // Power-on again, configuration reset released first
    hold_all();
    wait_drain(3000);
    begin
      logic [63:0] flags;
      read_overflow(flags);
      model.final_check(flags);
    end
    model.core_reset_begin();
    axi_abort_all();
    rst_n = 0;
    cfg_rst_n = 0;
    last_rst_fall_cycle = cycle;
    wait_cycles(6);
    cfg_rst_n = 1;
    axi_abort_outstanding();
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_WINDOW;
    request.write_data = 32'h0000_0030;
    request.write_strobe = 4'hF;
    axi_submit(request, id);
    wait_cycles(9);
    rst_n = 1;
    model.core_reset_end();
    axi_wait(id);
    if (axi_results[id].bresp != RESP_OKAY)
      bench_fail("write waiting through the core reset not answered OKAY");
    if (axi_results[id].aw_edge != first_ready_edge + 2)
      bench_fail($sformatf("write after the power-on accepted at E%0d, expected E%0d", axi_results[id].aw_edge,
                           first_ready_edge + 2));
    axi_read(ADDR_TIME, value);
    axi_read(ADDR_WINDOW, value);
    expect_status_flag(BANK_OFF, 1, 0);
    write_all_skews(skews);
    write_enables('1);
    bank_up();
    light_traffic(2);
    wait_cycles(400);
    finish_run();
  endtask

  // Register file access, collisions, strobes, overflow clear
  task automatic run_axi();
    int skews[64];
    int id;
    int results[16];
    int distance[16];
    longint drop_cycle[16];
    axi_request_t request;
    logic [31:0] value;
    logic [63:0] flags;
    logic [63:0] expected_flags;
    logic [11:0] unmapped[10];
    bit seen_zero;
    bit seen_one;
    watchdog_cycles = 14000;
    check_response_timing = 1;
    zero_skews(skews);
    start_up(0, 64'h0000_0000_0000_0203, 0, skews);

    // Every register written and read back
    axi_write(ADDR_WINDOW, 32'hFFFF_FF5A);
    axi_write(ADDR_ENABLE_HI, 32'hA5A5_5A5A);
    for (int r = 0; r < 16; r++)
      axi_write(ADDR_SKEW + 12'(4 * r), random32());
    axi_read(ADDR_CTRL, value);
    axi_read(ADDR_WINDOW, value);
    axi_read(ADDR_ENABLE_LO, value);
    axi_read(ADDR_ENABLE_HI, value);
    for (int r = 0; r < 16; r++)
      axi_read(ADDR_SKEW + 12'(4 * r), value);
    axi_read(ADDR_TIME, value);
    expect_status(BANK_OFF, 0);

    // Byte strobes
    axi_write(ADDR_SKEW + 12'h00C, 32'h1122_3344);
    axi_write(ADDR_SKEW + 12'h00C, 32'hAABB_CCDD, 4'b0101);
    axi_read(ADDR_SKEW + 12'h00C, value);
    axi_write(ADDR_ENABLE_HI, 32'hFFFF_FFFF, 4'b1000);
    axi_write(ADDR_ENABLE_HI, 32'h0000_0000, 4'b0010);
    axi_read(ADDR_ENABLE_HI, value);
    axi_write(ADDR_WINDOW, 32'h0000_0011, 4'b1110);
    axi_read(ADDR_WINDOW, value);
    axi_write(ADDR_WINDOW, 32'h0000_0022, 4'b0001);
    axi_read(ADDR_WINDOW, value);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
    axi_read(ADDR_CTRL, value);
    axi_write(ADDR_ENABLE_HI, 32'h0);

    // Unmapped addresses and read-only registers
    unmapped = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h140, 12'h200, 12'h7FC, 12'hFFC};
    foreach (unmapped[i])
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_TIME, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      axi_read(unmapped[i], value);
    axi_read(ADDR_CTRL, value);
    axi_read(ADDR_WINDOW, value);
    axi_read(ADDR_ENABLE_LO, value);
    axi_read(ADDR_ENABLE_HI, value);
    for (int r = 0; r < 16; r++)
      axi_read(ADDR_SKEW + 12'(4 * r), value);
    axi_read(ADDR_TIME, value);
    expect_status(BANK_OFF, 0);

    // Write and read of one register at the same edge
    request = '{default: '0};
    request.do_write = 1;
    request.do_read = 1;
    request.write_address = ADDR_WINDOW;
    request.read_address = ADDR_WINDOW;
    request.write_data = 32'h0000_0077;
    request.write_strobe = 4'hF;
    axi_submit(request, id);
    axi_wait(id);
    if (axi_results[id].aw_cycle != axi_results[id].ar_cycle)
      bench_fail("write and read presented together were not accepted at the same edge");
    request.write_address = ADDR_SKEW + 12'h014;
    request.read_address = ADDR_SKEW + 12'h014;
    request.write_data = 32'h8081_7F01;
    request.write_strobe = 4'b0110;
    axi_submit(request, id);
    axi_wait(id);
    if (axi_results[id].aw_cycle != axi_results[id].ar_cycle)
      bench_fail("write and read presented together were not accepted at the same edge");

    // Address ahead of data
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_SKEW + 12'h018;
    request.write_data = 32'h0102_0304;
    request.write_strobe = 4'hF;
    request.w_delay = 3;
    axi_submit(request, id);
    axi_wait(id);
    axi_read(ADDR_SKEW + 12'h018, value);

    // Responses held back: no second write or read while one waits
    axi_pipelined = 1;
    bready_hold_low = 1;
    rready_hold_low = 1;
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_SKEW + 12'h01C;
    request.write_data = 32'h1111_1111;
    request.write_strobe = 4'hF;
    axi_submit(request, id);
    request.write_data = 32'h2222_2222;
    axi_submit(request, id);
    request = '{default: '0};
    request.do_read = 1;
    request.read_address = ADDR_SKEW + 12'h01C;
    axi_submit(request, id);
    axi_submit(request, id);
    wait_cycles(40);
    bready_hold_low = 0;
    wait_cycles(20);
    rready_hold_low = 0;
    axi_wait(id);
    axi_pipelined = 0;
    axi_read(ADDR_SKEW + 12'h01C, value);

    // Enable cleared and set under a channel with an edge in every word: the
    // first and last events fix the cycle at which the enable acts
    channel_mode[3] = MODE_EDGE;
    channel_rotate[3] = 1;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(20 + round);
      axi_write(ADDR_ENABLE_LO, 32'h0000_0203);
      while (model.undelivered(3) > 0)
        wait_cycles(1);
      wait_cycles(10 + round);
      axi_write(ADDR_ENABLE_LO, 32'h0000_020B);
    end
    wait_cycles(20);
    channel_mode[3] = MODE_HOLD;

    // Overflow: channel 0 fills its queue with the output stalled
    write_enables(64'h0000_0000_0000_0203);
    ready_mode = READY_LOW;
    channel_mode[0] = MODE_EDGE;
    channel_mode[9] = MODE_EDGE;
    wait_cycles(200);
    hold_all();
    wait_cycles(10);
    read_overflow(flags);
    if (flags != 64'h0000_0000_0000_0201)
      bench_fail($sformatf("overflow flags %016h after filling channels 0 and 9", flags));

    // Strobed clear: byte 0 only
    axi_write(ADDR_OVF_LO, 32'hFFFF_FFFF, 4'b0001);
    read_overflow(flags);
    if (flags != 64'h0000_0000_0000_0200)
      bench_fail($sformatf("overflow flags %016h after clearing byte 0", flags));
    axi_write(ADDR_OVF_LO, 32'h0000_0200);
    read_overflow(flags);
    if (flags != 0)
      bench_fail($sformatf("overflow flags %016h after clearing all", flags));

    // One drop placed on each core cycle around the clear: ordered by the
    // drop's distance from the accepting edge, the flags read after it go
    // from clear to set exactly once
    for (int trial = 0; trial < 16; trial++) begin
      request = '{default: '0};
      request.do_write = 1;
      request.write_address = ADDR_OVF_LO;
      request.write_data = 32'h0000_0001;
      request.write_strobe = 4'hF;
      channel_mode[0] = MODE_HOLD;
      wait_cycles(trial % 2 == 0 ? 6 : 7);
      fork
        begin
          axi_submit(request, id);
          axi_wait(id);
        end
        begin
          wait_cycles(trial / 2 + 1);
          channel_mode[0] = MODE_EDGE;
          drop_cycle[trial] = cycle + 1;
          wait_cycles(1);
          channel_mode[0] = MODE_HOLD;
        end
      join
      distance[trial] = int'(drop_cycle[trial] - axi_results[id].aw_cycle);
      wait_cycles(12);
      read_overflow(flags);
      results[trial] = flags[0];
    end
    seen_zero = 0;
    seen_one = 0;
    for (int a = 0; a < 16; a++) begin
      $display("overflow clear: drop %0d cycles from the accepting edge, flag %0d", distance[a], results[a]);
      seen_zero |= results[a] == 0;
      seen_one |= results[a] == 1;
      for (int b = 0; b < 16; b++)
        if (distance[a] < distance[b] && results[a] == 1 && results[b] == 0)
          bench_fail($sformatf("overflow flag lost for a drop %0d cycles from the clear", distance[b]));
    end
    if (!seen_zero || !seen_one)
      bench_fail("overflow clear sweep did not straddle the clear");

    // Clear during drops in every cycle: the flag stays set
    channel_mode[0] = MODE_EDGE;
    wait_cycles(4);
    axi_write(ADDR_OVF_LO, 32'h0000_0001);
    wait_cycles(4);
    channel_mode[0] = MODE_HOLD;
    read_overflow(flags);
    if (!flags[0])
      bench_fail("overflow flag cleared although drops continued");

    // One overflowing channel in every byte of OVF_LO and OVF_HI, then each
    // byte cleared alone by its strobe
    ready_mode = READY_HIGH;
    wait_drain(3000);
    axi_write(ADDR_OVF_LO, 32'hFFFF_FFFF);
    axi_write(ADDR_OVF_HI, 32'hFFFF_FFFF);
    rail_good = 1;
    bank_up();
    expected_flags = '0;
    for (int j = 0; j < 8; j++)
      expected_flags[9 * j] = 1;
    write_enables(expected_flags);
    ready_mode = READY_LOW;
    set_mode(expected_flags, MODE_EDGE);
    wait_cycles(200);
    hold_all();
    wait_cycles(10);
    read_overflow(flags);
    if (flags != expected_flags)
      bench_fail($sformatf("overflow flags %016h, expected %016h", flags, expected_flags));

    // Strobes without data and data without strobes clear nothing
    axi_write(ADDR_OVF_LO, 32'h0000_0000);
    axi_write(ADDR_OVF_HI, 32'hFFFF_FFFF, 4'b0000);
    axi_write(ADDR_OVF_HI, ~expected_flags[63:32]);
    read_overflow(flags);
    if (flags != expected_flags)
      bench_fail($sformatf("overflow flags %016h after writes that clear nothing, expected %016h", flags,
                           expected_flags));
    for (int w = 0; w < 2; w++)
      for (int j = 0; j < 4; j++) begin
        axi_write(w == 0 ? ADDR_OVF_LO : ADDR_OVF_HI, 32'hFFFF_FFFF, 4'(1 << j));
        expected_flags[32 * w + 8 * j +: 8] = '0;
        read_overflow(flags);
        if (flags != expected_flags)
          bench_fail($sformatf("overflow flags %016h after clearing byte %0d of word %0d, expected %016h", flags,
                               j, w, expected_flags));
      end

    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // Long evt_ready stall: one queue full, sparse events elsewhere
  task automatic run_stall();
    int skews[64];
    logic [63:0] flags;
    watchdog_cycles = 12000;
    zero_skews(skews);
    start_up(1, '1, 0, skews);
    ready_mode = READY_HIGH;
    wait_cycles(50);

    ready_mode = READY_LOW;
    channel_mode[0] = MODE_EDGE;
    wait_cycles(60);
    channel_mode[19] = MODE_EDGE;
    wait_cycles(1);
    channel_mode[19] = MODE_HOLD;
    wait_cycles(90);
    channel_mode[45] = MODE_EDGE;
    wait_cycles(1);
    channel_mode[45] = MODE_HOLD;
    wait_cycles(150);
    channel_mode[0] = MODE_HOLD;
    wait_cycles(50);
    channel_mode[30] = MODE_EDGE;
    wait_cycles(1);
    channel_mode[30] = MODE_HOLD;
    wait_cycles(1650);

    ready_mode = READY_HIGH;
    wait_cycles(200);
    set_periodic(0, 20, 0, 1);
    wait_cycles(200);
    hold_all();
    wait_drain(3000);
    read_overflow(flags);
    if (flags != 64'h1)
      bench_fail($sformatf("overflow flags %016h after the stall, expected channel 0 alone", flags));
    if (model.lost_seen[0] == 0)
      bench_fail("no lost flag on channel 0 after its queue overflowed");

    // Enables toggled in a stall while the channel's last events wait in its
    // group stage. Two early events of partition 0 fill the output stage and
    // two more in each partition stand in its head registers, so nothing is
    // popped until evt_ready returns and the channels must make no events
    // before then. Channel x of each bank leads its group queue and channel
    // x + 1 follows it.
    for (int r = 0; r < 4; r++) begin
      logic [63:0] chosen;
      logic [63:0] filler;
      logic [63:0] enables;
      longint start;
      bit owing;
      chosen = every_bank(r) | every_bank((r + 1) % 4);
      filler = '0;
      for (int p = 0; p < 4; p++)
        filler[16 * p + (r + 2) % 4] = 1;
      for (int c = 0; c < 64; c++) begin
        channel_position[c] = c % 4 == r ? 1 : 5;
        channel_position[c] = filler[c] ? 3 : channel_position[c];
      end
      ready_mode = READY_LOW;
      fire(filler & 64'hFFFF, 2);
      wait_cycles(2);
      fire(filler, 2);
      wait_cycles(2);
      fire(chosen);
      wait_cycles(60);
      enables = ~chosen;
      write_enables(enables);
      axi_write(ADDR_ENABLE_LO, 32'hFFFF_FFFF);
      axi_write(ADDR_ENABLE_HI, 32'hFFFF_FFFF);
      set_mode(chosen, MODE_EDGE);
      wait_cycles(20);
      hold_all();
      for (int c = 0; c < 64; c++)
        if (chosen[c])
          model.rise_not_before[c] = current_time;
      ready_mode = READY_HIGH;
      start = cycle;
      do begin
        wait_cycles(1);
        owing = 0;
        for (int c = 0; c < 64; c++)
          if (chosen[c] && model.owed(c) > 0)
            owing = 1;
      end while (owing && cycle - start < 3000);
      wait_cycles(ENABLE_SETTLE);
      for (int c = 0; c < 64; c++)
        if (chosen[c])
          model.settle_channel(c);
      fire(chosen, 2);
      wait_drain(2000);
    end

    // Enables toggled in a stall while a channel's last events stand in its
    // partition's two head registers. The channel is the only busy one: its
    // first two events fill the output stage, the next two wait in hd_data and
    // the register behind it, and none is left in the group queues. The channel
    // is disabled, its words toggle, and it is enabled again, so words captured
    // before those two events leave must make no event.
    begin
      int lone[4];
      lone = '{6, 23, 41, 60};
      foreach (lone[i]) begin
        logic [63:0] enables;
        longint start;
        int held;
        int x;
        x = lone[i];
        ready_mode = READY_LOW;
        fire(64'd1 << x, 4);
        wait_cycles(80);
        enables = '1;
        enables[x] = 0;
        write_enables(enables);
        channel_mode[x] = MODE_EDGE;
        wait_cycles(10);
        axi_write(x < 32 ? ADDR_ENABLE_LO : ADDR_ENABLE_HI, 32'hFFFF_FFFF);
        wait_cycles(20);
        model.rise_not_before[x] = current_time;
        held = model.delivered[x] + model.owed(x);
        ready_mode = READY_HIGH;
        start = cycle;
        while (model.delivered[x] < held && cycle - start < 3000)
          wait_cycles(1);

        // The last held event left through hd_pop at least one edge before
        // the port took it, so no word captured before this edge makes an
        // event. The words keep toggling to show where the channel resumes.
        model.rise_not_before[x] = current_time;
        wait_cycles(60);
        hold_all();
        start = cycle;
        while (model.owed(x) > 0 && cycle - start < 3000)
          wait_cycles(1);
        wait_cycles(ENABLE_SETTLE);
        model.settle_channel(x);
        fire(64'd1 << x, 2);
        wait_drain(2000);
      end
    end

    // A backlog drains while the other channels of its bank take read turns,
    // so that its head buffer runs dry and the channel is pending for a few
    // cycles with its next event in the group stage. Fresh events of the next
    // partition, later than that event but already under the watermark, must
    // still wait for it.
    for (int p = 0; p < 4; p++) begin
      int x;
      int y;
      x = 16 * p + 12;
      y = 16 * ((p + 1) % 4) + 5;
      ready_mode = READY_LOW;
      channel_mode[x] = MODE_EDGE;
      channel_position[x] = 0;
      channel_rotate[x] = 0;
      wait_cycles(80);
      channel_mode[x] = MODE_HOLD;
      wait_cycles(30);
      ready_mode = READY_HIGH;
      set_periodic(y, 3, 0, 0);
      channel_position[y] = 7;
      wait_cycles(30);
      for (int c = x + 1; c < x + 4; c++) begin
        set_periodic(c, 3, c, 0);
        channel_position[c] = 4;
      end
      wait_cycles(60);
      hold_all();
      wait_drain(2000);
    end
    finish_run();
  endtask

  // One byte of a SKEW register, the others left alone by their strobes
  function automatic axi_request_t skew_byte_request(int c, int skew);
    axi_request_t request;
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_SKEW + 12'(4 * (c / 4));
    request.write_data = 32'(skew[7:0]) << (8 * (c % 4));
    request.write_strobe = 4'(1 << (c % 4));
    return request;
  endfunction

  task automatic write_skew_byte(int c, int skew);
    int id;
    axi_submit(skew_byte_request(c, skew), id);
    axi_wait(id);
  endtask

  // A write whose handshake is to fall on accept_edge, a configuration clock
  // edge, with the bus idle until then
  task automatic axi_write_at(axi_request_t request, int accept_edge, output int id);
    while (this_edge_index < accept_edge - 4)
      wait_cycles(1);
    axi_submit(request, id);
    axi_wait(id);
    if (axi_results[id].aw_edge != accept_edge)
      bench_fail($sformatf("write to %03h accepted at E%0d, expected E%0d", request.write_address,
                           axi_results[id].aw_edge, accept_edge));
  endtask

  // A SKEW write that takes effect after the ENABLE write, while the channel
  // still holds events behind a stalled output: one channel in each partition,
  // holding one, eight, three and twenty events. The channels were enabled
  // with skew 0, are disabled, given skew 5 and enabled again, and then given
  // -2. Their events keep skew 5 until the next disable and enable.
  task automatic skew_after_enable();
    int chosen[4];
    int words[4];
    int held[4];
    logic [63:0] mask;
    logic [63:0] enables;
    int id;
    longint enable_edge;
    chosen = '{9, 26, 43, 60};
    words = '{1, 8, 3, 20};
    mask = '0;
    foreach (chosen[i])
      mask[chosen[i]] = 1;
    enables = '1;
    write_enables(enables & ~mask);
    foreach (chosen[i])
      write_skew_byte(chosen[i], 0);
    write_enables(enables);

    // Two events of channel 0 fill the output stage first, so that the chosen
    // channels' events stay in their partitions
    ready_mode = READY_LOW;
    fire(64'h1, 2);
    wait_cycles(10);
    foreach (chosen[i])
      channel_mode[chosen[i]] = MODE_TOGGLE;
    for (int k = 1; k <= 20; k++) begin
      wait_cycles(1);
      foreach (chosen[i])
        if (words[i] == k)
          channel_mode[chosen[i]] = MODE_HOLD;
    end
    wait_cycles(30);

    // Disable, skew 5, enable, then -2 ten core cycles after the ENABLE_LO
    // write takes effect (its edge C2)
    axi_write(ADDR_ENABLE_HI, enables[63:32] & ~mask[63:32]);
    axi_write(ADDR_ENABLE_LO, enables[31:0] & ~mask[31:0]);
    foreach (chosen[i])
      write_skew_byte(chosen[i], 5);
    axi_write(ADDR_ENABLE_HI, enables[63:32]);
    axi_submit(write_request(ADDR_ENABLE_LO, enables[31:0]), id);
    axi_wait(id);
    enable_edge = axi_results[id].aw_edge + 2;
    axi_write_at(skew_byte_request(26, -2), int'(enable_edge) + 8, id);
    foreach (chosen[i])
      if (chosen[i] != 26)
        write_skew_byte(chosen[i], -2);
    foreach (chosen[i])
      if (model.owed(chosen[i]) != words[i])
        bench_fail($sformatf("ch %0d holds %0d events at its enable, expected %0d", chosen[i],
                             model.owed(chosen[i]), words[i]));

    // The held events leave, then the channels come back with skew 5
    foreach (chosen[i]) begin
      held[i] = model.delivered[chosen[i]] + model.owed(chosen[i]);
      model.rise_not_before[chosen[i]] = current_time;
      channel_mode[chosen[i]] = MODE_TOGGLE;
    end
    ready_mode = READY_HIGH;
    foreach (chosen[i]) begin
      longint start;
      start = cycle;
      while (model.delivered[chosen[i]] < held[i] && cycle - start < 3000)
        wait_cycles(1);
    end
    wait_cycles(ENABLE_SETTLE);
    foreach (chosen[i])
      model.settle_channel(chosen[i]);
    wait_cycles(40);
    hold_all();
    wait_drain(2000);
    foreach (chosen[i])
      if (model.delivered[chosen[i]] < held[i] + 40)
        bench_fail($sformatf("ch %0d delivered %0d events after its enable, expected at least 40", chosen[i],
                             model.delivered[chosen[i]] - held[i]));

    // The next disable and enable applies -2
    write_enables(enables & ~mask);
    write_enables(enables);
    set_mode(mask, MODE_TOGGLE);
    wait_cycles(30);
    hold_all();
    wait_drain(2000);
  endtask

  // An ENABLE write in a stall while another channel of the bank waits in the
  // head stage. Eight events of the waiting channel fill the output stage, the
  // head registers and the group queue. The enabled channel holds nothing, so
  // its effective enable rises two edges after the write takes effect, and the
  // edges it gets ten cycles later must all come out. Round k enables local
  // channel k of every bank of u_part0 beside channel k + 1, and one bank of
  // u_part1, so that each channel of u_part0 is once enabled and once waiting.
  task automatic enable_beside_waiting(int round);
    int enabled[5];
    int waiting[5];
    int delivered_before[5];
    logic [63:0] enabled_mask;
    logic [63:0] waiting_mask;
    for (int b = 0; b < 4; b++) begin
      enabled[b] = 4 * b + round;
      waiting[b] = 4 * b + (round + 1) % 4;
    end
    enabled[4] = 24 + round;
    waiting[4] = 24 + (round + 2) % 4;
    enabled_mask = '0;
    waiting_mask = '0;
    foreach (enabled[i]) begin
      enabled_mask[enabled[i]] = 1;
      waiting_mask[waiting[i]] = 1;
    end
    hold_all();
    write_enables(~enabled_mask);
    foreach (enabled[i]) begin
      delivered_before[i] = model.delivered[enabled[i]];
      if (model.undelivered(enabled[i]) != 0)
        bench_fail($sformatf("ch %0d holds %0d events before its enable, expected none", enabled[i],
                             model.undelivered(enabled[i])));
    end

    // Waiting events, then the enable and the edges
    ready_mode = READY_LOW;
    fire(waiting_mask, 8);
    wait_cycles(60);
    foreach (waiting[i])
      if (model.owed(waiting[i]) != 8)
        bench_fail($sformatf("ch %0d holds %0d events at the enable of ch %0d, expected 8", waiting[i],
                             model.owed(waiting[i]), enabled[i]));
    write_enables('1);
    wait_cycles(10);
    fire(enabled_mask, 3);
    wait_cycles(20);

    ready_mode = READY_HIGH;
    wait_drain(2000);
    foreach (enabled[i])
      if (model.delivered[enabled[i]] - delivered_before[i] != 3)
        bench_fail($sformatf("ch %0d delivered %0d events after its enable beside the waiting ch %0d, expected 3",
                             enabled[i], model.delivered[enabled[i]] - delivered_before[i], waiting[i]));
  endtask

  // Upper bank power-up with a SKEW write of channel 45 that takes effect at
  // W + effect_offset, an odd offset since the CTRL write enters WAKE one edge
  // after a configuration clock edge. The bank's channels start with the
  // skews that the registers hold after W + 16; a later write acts as on an
  // enabled channel. Channel 45 has an edge in every word.
  task automatic skew_at_power_up(int effect_offset, int skew);
    int id;
    int wake_edge;
    int start;
    hold_all();
    wait_drain(2000);
    bank_down_by_control();
    wait_cycles(20);
    channel_mode[45] = MODE_EDGE;
    channel_rotate[45] = 1;
    start = model.delivered[45];
    axi_submit(write_request(ADDR_CTRL, 32'h1), id);
    while (!axi_results[id].aw_accepted)
      wait_cycles(1);
    model.bank_power_up_at(axi_results[id].aw_time + 20);
    wake_edge = axi_results[id].aw_edge + 3;
    axi_wait(id);
    axi_write_at(skew_byte_request(45, skew), wake_edge + effect_offset - 2, id);
    wait_bank_state(BANK_ON, 200);
    wait_cycles(60);
    hold_all();
    wait_drain(2000);
    if (model.delivered[45] - start < 40)
      bench_fail($sformatf("ch 45 delivered %0d events after the power-up, expected at least 40",
                           model.delivered[45] - start));
    $display("SKEW write at W + %0d: ch 45 starts with skew %0d", effect_offset, model.applied_skew[45]);
  endtask

  // Skews of every residue, lost and level, ties, wrap near time 0, a skew
  // rewritten around a disable and enable with events queued, skews written
  // around the upper bank's power-up and after an enable, and an enable beside
  // a waiting channel of the bank
  task automatic run_skew();
    int skews[64];
    int residue_skews[16];
    logic [63:0] enables;
    int id;
    axi_request_t request;
    watchdog_cycles = 18000;

    // Wrap through a negative skew right after the core reset. The
    // configuration reset is released first and the two writes go back to
    // back, so the channel makes events before capture time 16.
    rail_good = 0;
    channel_mode[0] = MODE_EDGE;
    channel_rotate[0] = 1;
    power_on(0, 6);
    axi_pipelined = 1;
    request = '{default: '0};
    request.do_write = 1;
    request.write_address = ADDR_SKEW;
    request.write_data = 32'h0000_0080;
    request.write_strobe = 4'hF;
    axi_submit(request, id);
    request.write_address = ADDR_ENABLE_LO;
    request.write_data = 32'h0000_0001;
    axi_submit(request, id);
    axi_wait(id);
    axi_pipelined = 0;
    wait_cycles(100);
    channel_mode[0] = MODE_HOLD;
    wait_drain(1000);
    if (events_wrapped == 0)
      bench_fail("no event with a timestamp wrapped below time 0 was delivered");
    $display("events with wrapped timestamps: %0d", events_wrapped);

    // Residues: positive and negative skews of every value mod 8
    write_enables(64'h0);
    wait_drain(1000);
    axi_write(ADDR_WINDOW, 32'd128);
    residue_skews = '{-128, -127, -126, -125, -124, -123, -122, -121, 127, 1, 2, 3, 4, 5, 6, 0};
    for (int c = 0; c < 64; c++)
      skews[c] = residue_skews[c % 16] + (c >= 16 && c < 32 ? 0 : (c % 16 < 8 ? 8 * (c / 16) : -8 * (c / 16)));
    skews[24] = skews[8];
    skews[40] = skews[8];
    write_all_skews(skews);
    rail_good = 1;
    write_enables('1);
    bank_up();
    for (int c = 0; c < 64; c++) begin
      set_periodic(c, 16 + (c % 16), c, 1);
      channel_position[c] = c % 8;
    end

    // Ties: channels 8, 24 and 40 share skew and pattern
    channel_period[24] = channel_period[8];
    channel_phase[24] = channel_phase[8];
    channel_period[40] = channel_period[8];
    channel_phase[40] = channel_phase[8];
    channel_edges[24] = channel_edges[8];
    channel_edges[40] = channel_edges[8];
    channel_level[24] = channel_level[8];
    channel_level[40] = channel_level[8];
    ready_mode = READY_HIGH;
    wait_cycles(600);

    // Lost events with every residue: eight channels overflow
    ready_mode = READY_LOW;
    for (int c = 0; c < 8; c++) begin
      channel_mode[c] = MODE_EDGE;
      channel_rotate[c] = 1;
    end
    for (int c = 8; c < 64; c++)
      channel_mode[c] = MODE_HOLD;
    wait_cycles(400);
    ready_mode = READY_HIGH;
    for (int c = 0; c < 8; c++)
      set_periodic(c, 40, 5 * c, 1);
    wait_cycles(300);
    hold_all();
    wait_drain(4000);
    for (int c = 0; c < 8; c++)
      if (model.lost_seen[c] == 0)
        bench_fail($sformatf("channel %0d overflowed but showed no lost flag", c));

    // Skews rewritten around a disable and enable while events are queued,
    // one channel of every bank at a time. A neighbour's earlier events fill
    // the group stage first, so the channel's own events wait in its queue
    // and head buffer. They keep the old skew, words captured before they are
    // out make no event, and after the drain each channel comes back
    // although it was the last one through its group stage.
    for (int r = 0; r < 4; r++) begin
      logic [63:0] chosen;
      longint start;
      bit queued;
      chosen = every_bank(r);
      ready_mode = READY_LOW;
      fire(every_bank((r + 1) % 4), 6);
      wait_cycles(40);
      set_mode(chosen, MODE_EDGE);
      wait_cycles(20);
      hold_all();
      write_enables(~chosen);
      for (int c = 0; c < 64; c++)
        if (chosen[c])
          skews[c] = ((skews[c] + 128 + 3 + 2 * r) % 256) - 128;
      write_all_skews(skews);
      axi_write(ADDR_ENABLE_LO, 32'hFFFF_FFFF);
      axi_write(ADDR_ENABLE_HI, 32'hFFFF_FFFF);
      for (int c = 0; c < 64; c++)
        if (chosen[c])
          model.hold_off(c);
      set_mode(chosen, MODE_EDGE);
      wait_cycles(10);
      hold_all();
      wait_cycles(5);
      for (int c = 0; c < 64; c++)
        if (chosen[c])
          model.open_rising(c);
      ready_mode = READY_HIGH;
      start = cycle;
      do begin
        wait_cycles(1);
        queued = 0;
        for (int c = 0; c < 64; c++)
          if (chosen[c] && model.undelivered(c) > 0)
            queued = 1;
      end while (queued && cycle - start < 3000);
      wait_cycles(ENABLE_SETTLE);
      for (int c = 0; c < 64; c++)
        if (chosen[c])
          model.settle_channel(c);
      set_mode(chosen, MODE_EDGE);
      wait_cycles(30);
      hold_all();
      wait_drain(2000);
    end
    enables = '1;
    channel_mode[5] = MODE_EDGE;
    wait_cycles(30);

    // A skew written while the channel is enabled waits for the next
    // disable and enable
    write_skew(5, -7);
    wait_cycles(30);
    channel_mode[5] = MODE_HOLD;
    wait_drain(1000);
    enables[5] = 0;
    write_enables(enables);
    enables[5] = 1;
    write_enables(enables);
    channel_mode[5] = MODE_EDGE;
    wait_cycles(30);
    hold_all();
    wait_drain(1000);

    skew_at_power_up(15, int'(model.skew_of(45)) + 9);
    skew_at_power_up(17, int'(model.skew_of(45)) - 9);
    skew_after_enable();
    for (int round = 0; round < 4; round++)
      enable_beside_waiting(round);
    enables = '1;
    enables[45] = 0;
    write_enables(enables);
    write_enables('1);
    channel_mode[45] = MODE_EDGE;
    wait_cycles(30);
    finish_run();
  endtask

  // WINDOW raised while released events queue in the head stages: every
  // channel busy, about 0.85 events per cycle in all, skews 0 to 40, and
  // WINDOW written 200 and 10 in turn, 100 cycles apart. A rise lowers the
  // watermark by up to 190 samples under events that already wait for the
  // output, and the stream must stay in time order.
  task automatic window_rises_in_flight(int rounds);
    int skews[64];
    logic [63:0] flags;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(41);
    start_up(1, '1, 10, skews);
    for (int c = 0; c < 64; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = 3 + c % 2;
    end
    ready_mode = READY_HIGH;
    wait_cycles(100);
    for (int round = 0; round < rounds; round++) begin
      axi_write(ADDR_WINDOW, 32'd200);
      wait_cycles(100);
      axi_write(ADDR_WINDOW, 32'd10);
      wait_cycles(100);
    end
    hold_all();
    wait_drain(3000);
    read_overflow(flags);
    model.final_check(flags);
  endtask

  // Window rises under traffic, decreases and a configuration reset with
  // negative skews
  task automatic run_window();
    int skews[64];
    logic [63:0] enables;
    logic [31:0] value;
    watchdog_cycles = 14000;
    window_rises_in_flight(12);

    zero_skews(skews);
    skews[5] = -128;
    skews[6] = -100;
    skews[33] = -128;
    skews[50] = -64;

    // Large positive skews wait longest for the watermark, while the
    // negative ones keep making earlier events behind them
    skews[8] = 127;
    skews[9] = 120;
    skews[10] = 93;
    skews[11] = 64;
    enables = 64'h000F_000F_FFFF_0F60;
    start_up(1, enables, 128, skews);

    channel_mode[5] = MODE_EDGE;
    channel_mode[6] = MODE_EDGE;
    channel_rotate[6] = 1;
    channel_mode[33] = MODE_EDGE;
    for (int c = 8; c < 12; c++)
      set_periodic(c, 3 + c % 4, c, 1);
    for (int c = 16; c < 32; c++)
      set_periodic(c, 20, c, 1);
    set_periodic(32, 6, 0, 1);
    set_periodic(50, 5, 1, 1);
    set_periodic(51, 9, 2, 1);
    ready_mode = READY_RANDOM;
    ready_density = 250;
    wait_cycles(300);

    // Decrease to 0 just after the last words with negative skews
    channel_mode[5] = MODE_HOLD;
    channel_mode[6] = MODE_HOLD;
    channel_mode[33] = MODE_HOLD;
    channel_mode[50] = MODE_HOLD;
    axi_write(ADDR_WINDOW, 32'd0);
    wait_cycles(300);

    // Increase at once, negative skews resume
    axi_write(ADDR_WINDOW, 32'd128);
    wait_cycles(8);
    channel_mode[5] = MODE_EDGE;
    channel_mode[6] = MODE_EDGE;
    channel_mode[33] = MODE_EDGE;
    set_periodic(50, 5, 1, 1);
    wait_cycles(300);

    // Decrease to 100 while a channel with skew -100 keeps going
    channel_mode[5] = MODE_HOLD;
    channel_mode[33] = MODE_HOLD;
    axi_write(ADDR_WINDOW, 32'd100);
    wait_cycles(300);

    // Configuration reset in mid-traffic with negative skews
    axi_write(ADDR_WINDOW, 32'd128);
    wait_cycles(8);
    channel_mode[5] = MODE_EDGE;
    channel_mode[33] = MODE_EDGE;
    wait_cycles(100);
    configuration_reset(8);
    axi_read(ADDR_WINDOW, value);
    axi_read(ADDR_ENABLE_LO, value);
    axi_read(ADDR_SKEW + 12'h004, value);
    wait_cycles(300);
    finish_run();
  endtask

  // A busy channel beside fifteen quiet ones in one partition
  task automatic run_quiet();
    int skews[64];
    logic [63:0] flags;
    logic [31:0] value;
    int busy[6];
    watchdog_cycles = 75000;
    zero_skews(skews);
    start_up(0, 64'h0000_0000_FFFF_FFFF, 0, skews);
    ready_mode = READY_HIGH;
    channel_mode[0] = MODE_SEVEN;
    channel_rotate[0] = 1;
    for (int c = 1; c < 16; c++) begin
      set_periodic(c, 240, 16 * c, 0);
      channel_position[c] = c % 8;
    end
    wait_cycles(2400);
    hold_all();
    wait_drain(2000);
    read_overflow(flags);
    if (flags != 0 || model.lost_total() != 0)
      bench_fail($sformatf("events lost beside quiet channels: flags %016h, %0d lost", flags, model.lost_total()));

    // The busy channel has its edge at sample 0 in seven words of eight, so it
    // pops about once a cycle and each read that its bank gives a quiet
    // neighbour leaves its head buffer empty for a moment. Quiet channels in
    // another bank and in the other partition have later edges in the word and
    // must never pass the busy channel's next event, also while a short stall
    // drains. A neighbour's write can also fill the busy channel's staging
    // FIFO, so drops are allowed here.
    busy = '{9, 25, 18, 3, 14, 31};
    foreach (busy[i]) begin
      int x;
      int base;
      x = busy[i];
      base = x - x % 4;
      hold_all();
      channel_mode[x] = MODE_SEVEN;
      channel_rotate[x] = 0;
      channel_position[x] = 0;
      set_periodic(base + (x + 1) % 4, 31, 3, 0);
      channel_position[base + (x + 1) % 4] = 3;
      set_periodic(base + (x + 2) % 4, 37, 11, 0);
      channel_position[base + (x + 2) % 4] = 5;
      set_periodic((x + 4) % 16 + x - x % 16, 41, 7, 0);
      channel_position[(x + 4) % 16 + x - x % 16] = 6;
      set_periodic((x + 23) % 32, 43, 13, 0);
      channel_position[(x + 23) % 32] = 1;
      ready_mode = READY_LOW;
      wait_cycles(100);
      ready_mode = READY_HIGH;
      wait_cycles(400);
    end
    hold_all();
    wait_drain(2000);

    // Light traffic across capture times 2^15 and 2^16, where bits 15 and 16
    // of the time base first rise: TIME reads and timestamps carry them
    set_periodic(3, 97, 0, 1);
    set_periodic(9, 131, 5, 1);
    set_periodic(14, 61, 2, 1);

    // Near ties in one word on every channel of banks 1 and 3, at capture
    // times whose bits vary over the whole run
    for (int c = 4; c < 16; c++)
      if (c / 4 != 2) begin
        set_periodic(c, c < 8 ? 173 : 211, 7, 1);
        channel_position[c] = c < 8 ? c % 4 : (c % 4) + 2 * ((c % 4) / 2) + 2;
      end

    // Around each multiple of 2^13 cycles the output stalls while fresh
    // events wait, six on each of sixteen channels, so the watermark passes
    // a multiple of 2^16 samples with some of them still at their head
    // buffer fronts behind full group stages
    for (longint boundary = 16384; boundary <= 65536; boundary += 8192) begin
      while (current_time < boundary - 1500)
        wait_cycles(1);
      axi_read(ADDR_TIME, value);
      while (current_time < boundary - 40)
        wait_cycles(1);
      ready_mode = READY_LOW;
      fire(every_bank(boundary / 8192 % 4) & 64'hFFFF_FFFF, 6);
      while (current_time < boundary + 80)
        wait_cycles(1);
      ready_mode = READY_HIGH;
    end
    wait_cycles(500);
    axi_read(ADDR_TIME, value);
    finish_run();
  endtask

  // Enabled channels idling high across bank power cycles
  task automatic run_idle_high();
    int skews[64];
    watchdog_cycles = 8000;
    zero_skews(skews);
    for (int c = 0; c < 64; c++)
      channel_level[c] = 1;
    start_up(1, '1, 0, skews);
    ready_mode = READY_HIGH;
    for (int c = 0; c < 16; c++)
      set_periodic(c, 12, c, 1);
    wait_cycles(200);

    // Power cycle through rail_good
    bank_down_by_rail();
    wait_cycles(100);
    bank_up_by_rail();
    wait_bank_state(BANK_ON, 200);
    wait_cycles(200);

    // Power cycle through the request, words invalid across the power-up
    bank_down_by_control();
    wait_cycles(50);
    valid_density[2] = 0;
    valid_density[3] = 0;
    bank_up();
    wait_cycles(40);
    valid_density[2] = 256;
    valid_density[3] = 256;
    wait_cycles(200);

    // Capture restored on the upper bank
    for (int c = 32; c < 64; c++)
      set_periodic(c, 16, c, 1);
    wait_cycles(300);
    finish_run();
  endtask

  // Random traffic and evt_ready
  task automatic run_random();
    int skews[64];
    int window;
    logic [63:0] enables;
    logic [31:0] value;
    logic [1:0] state_seen;
    logic rail_seen;
    logic [3:0] strobe;
    watchdog_cycles = 14000;
    window = random_below(256);
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(128 + (window > 128 ? 128 : window)) - (window > 128 ? 128 : window);
    enables = {random32(), random32()} | {random32(), random32()};
    start_up(1, enables, window, skews);

    for (int phase = 0; phase < 6; phase++) begin
      for (int c = 0; c < 64; c++) begin
        case (random_below(4))
          0: channel_mode[c] = MODE_HOLD;
          1: set_periodic(c, 4 + random_below(60), random_below(64), 1);
          default: begin
            channel_mode[c] = MODE_RANDOM;
            channel_density[c] = random_below(5);
          end
        endcase
        channel_position[c] = random_below(8);
      end
      for (int p = 0; p < 4; p++)
        valid_density[p] = 192 + random_below(80);
      ready_mode = READY_RANDOM;
      ready_density = 40 + random_below(240);
      for (int i = 0; i < 8; i++) begin
        wait_cycles(40 + random_below(40));
        axi_read(ADDR_TIME, value);
        axi_read(ADDR_ENABLE_LO + 12'(4 * random_below(2)), value);

        // Bank power and STATUS accesses
        case (random_below(10))
          0: rail_falls_random();
          1: request_and_rail_random();
          2, 3: begin
            value = random32();
            strobe = 4'(random_below(16));
            axi_write(ADDR_STATUS, value, strobe);
          end
          4: read_status(state_seen, rail_seen);
          default: ;
        endcase
      end

      // New enables in mid-traffic
      if (phase % 2 == 1)
        write_enables({random32(), random32()} | {random32(), random32()});
    end

    // Near ties inside each bank: a random subset of its channels fires in
    // one word at random positions, beside channels whose last events left
    // long ago. Small skews keep the timestamps of one word close.
    hold_all();
    write_enables('0);
    wait_drain(3000);
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(7);
    write_all_skews(skews);
    write_enables('1);
    ready_mode = READY_HIGH;

    // In each bank, channel j fired long ago and its stale front is early,
    // then channels k < i < j fire in one word with i earlier than k
    for (int j = 2; j < 4; j++)
      for (int i = 1; i < j; i++)
        for (int k = 0; k < i; k++) begin
          fire(every_bank(j));
          wait_cycles(30);
          for (int c = 0; c < 64; c++)
            channel_position[c] = c % 4 == i ? 0 : 7;
          fire(every_bank(i) | every_bank(k));
          wait_cycles(30);
        end

    for (int burst = 0; burst < 60; burst++) begin
      logic [63:0] chosen;
      chosen = '0;
      for (int b = 0; b < 16; b++) begin
        logic [3:0] subset;
        subset = 4'(random_below(16));
        chosen[4 * b +: 4] = subset;
      end
      for (int c = 0; c < 64; c++)
        channel_position[c] = random_below(8);
      fire(chosen);
      wait_cycles(8 + random_below(24));
    end
    finish_run();
  endtask

  // Beyond the signoff runs: a long evt_ready stall, the first 300 cycles of
  // it with traffic and the rest with invalid words. When evt_ready rises, the
  // queued events must leave at once, in any order, while new events are
  // captured and delivered. The upper bank is on with its channels disabled,
  // so that the merge also compares the old events with the watermarks of
  // idle partitions. long_stall stalls for 2^20 + 64 cycles, which puts the
  // early events 2^23 samples or more behind the watermark and the later ones
  // just less. band_stall stalls for 1,600,000 cycles, so the early events lie
  // more than 3 * 2^22 samples behind, in the last quarter of the 2^24-sample
  // range of a timestamp. marks_stall stalls for 2,700,000 cycles, two marks of
  // the partitions, and every fire_period cycles of it a single valid word
  // carries edges on three channels of partitions 0 and 1, so that events are
  // captured before, between and after the marks.
  task automatic run_long_stall(int stall_cycles, longint watchdog, int fire_period = 0);
    int skews[64];
    int queued;
    int idle;
    int new_events;
    int judged;
    longint rise_cycle;
    longint stall_start;
    watchdog_cycles = watchdog;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(192) - 64;
    start_up(1, 64'h0000_0000_FFFF_FFFF, 64, skews);
    ready_mode = READY_HIGH;
    for (int c = 0; c < 32; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = 4;
    end
    wait_cycles(2000);

    // The stall
    ready_mode = READY_LOW;
    stall_start = cycle;
    wait_cycles(300);
    hold_all();
    valid_density[0] = 0;
    valid_density[1] = 0;

    // Lone words with edges, one channel further on each time
    for (int shot = 1; fire_period > 0 && shot * fire_period < stall_cycles; shot++) begin
      wait_cycles(int'(stall_start + shot * fire_period - cycle));
      valid_density[0] = 256;
      valid_density[1] = 256;
      fire((64'd1 << (2 + shot)) | (64'd1 << (16 + shot)) | (64'd1 << (19 + shot)));
      valid_density[0] = 0;
      valid_density[1] = 0;
    end
    wait_cycles(int'(stall_start + stall_cycles - cycle));
    valid_density[0] = 256;
    valid_density[1] = 256;
    model.long_stall_end();
    queued = model.unordered_left;
    ready_mode = READY_HIGH;
    rise_cycle = cycle;

    // The queued events leave with at most a few idle output cycles, and
    // random words on every channel start 20 cycles after the rise, as before
    // the stall, so that fresh events join channels that still hold old ones
    idle = 0;
    new_events = model.made_count;
    while (model.unordered_left > 0 && cycle - rise_cycle < 4 * queued + 200) begin
      wait_cycles(1);
      if (evt_valid !== 1'b1)
        idle++;
      if (cycle == rise_cycle + 20)
        set_mode(64'h0000_0000_FFFF_FFFF, MODE_RANDOM);
    end
    $display("long stall: %0d events queued at its end, out %0d cycles after evt_ready rose, %0d idle output cycles",
             queued, cycle - rise_cycle, idle);
    if (queued < 100)
      bench_fail($sformatf("only %0d events queued at the end of the stall", queued));
    if (model.unordered_left > 0) begin
      bench_fail($sformatf("%0d of %0d events queued in the stall still held %0d cycles after evt_ready rose",
                           model.unordered_left, queued, cycle - rise_cycle));
      report_and_finish();
    end
    if (idle > 16)
      bench_fail($sformatf("%0d idle output cycles while the events queued in the stall left", idle));

    // Order is judged again from here on, while the channels stay busy
    judged = model.judged_count;
    wait_cycles(300);
    judged = model.judged_count - judged;
    $display("long stall: order judged again from %0d cycles after evt_ready rose, %0d events judged in 300 cycles",
             cycle - 300 - rise_cycle, judged);
    if (!model.order_judged() || judged < 50)
      bench_fail($sformatf("only %0d events judged in order in the 300 cycles after the stall's events left", judged));
    new_events = model.made_count - new_events;
    if (new_events < 50)
      bench_fail($sformatf("only %0d new events made after the stall", new_events));
    finish_run();
  endtask

  // Beyond the signoff runs: fresh events join a channel that holds events of
  // a stall long enough for a mark. Channel 0, at the largest skew, gets six
  // events just before the stall and an edge every other cycle after it, so
  // that its queue never empties. Only the events held when evt_ready rises
  // are free; every event made after it must wait for the watermark, and the
  // stream must be in time order once the stall's events are out.
  task automatic run_fresh_stall(int stall_cycles, int busy_cycles);
    int skews[64];
    int queued;
    int idle;
    int judged;
    int checked;
    longint rise_cycle;
    longint drain_cycles;
    watchdog_cycles = 2300 + stall_cycles + busy_cycles + 25000;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(192) - 64;
    skews[0] = 127;
    start_up(1, 64'h0000_0000_FFFF_FFFF, 64, skews);
    ready_mode = READY_HIGH;
    for (int c = 0; c < 32; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = 4;
    end
    wait_cycles(2000);

    // The stall
    ready_mode = READY_LOW;
    wait_cycles(300);
    hold_all();
    channel_mode[0] = MODE_TOGGLE;
    wait_cycles(6);
    hold_all();
    valid_density[0] = 0;
    valid_density[1] = 0;
    wait_cycles(stall_cycles);

    // Busy traffic: channel 0 at an edge every other cycle, the others at
    // about 0.3 events a cycle in all
    valid_density[0] = 256;
    valid_density[1] = 256;
    model.long_stall_end();
    queued = model.unordered_left;
    ready_mode = READY_HIGH;
    rise_cycle = cycle;
    set_periodic(0, 2, 0, 1);
    for (int c = 1; c < 32; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = 2 + c % 2;
    end
    checked = int'(early_checked);

    idle = 0;
    while (model.unordered_left > 0 && cycle - rise_cycle < 4 * queued + 200) begin
      wait_cycles(1);
      if (evt_valid !== 1'b1)
        idle++;
    end
    drain_cycles = cycle - rise_cycle;
    judged = model.judged_count;
    wait_cycles(int'(rise_cycle + busy_cycles - cycle));
    judged = model.judged_count - judged;
    checked = int'(early_checked) - checked;
    $display("fresh stall: %0d events queued at its end, out %0d cycles after evt_ready rose, %0d idle output cycles",
             queued, drain_cycles, idle);
    $display("fresh stall: %0d later events judged in order, %0d checked against the release latency", judged,
             checked);
    if (queued < 100)
      bench_fail($sformatf("only %0d events queued at the end of the stall", queued));
    if (model.unordered_left > 0)
      bench_fail($sformatf("%0d of %0d events queued in the stall still held %0d cycles after evt_ready rose",
                           model.unordered_left, queued, drain_cycles));
    if (idle > 16)
      bench_fail($sformatf("%0d idle output cycles while the events queued in the stall left", idle));
    if (judged < busy_cycles / 2 || checked < busy_cycles / 2)
      bench_fail($sformatf("only %0d events judged in order and %0d checked against the release latency", judged,
                           checked));
    finish_run();
  endtask

  // Beyond the signoff runs: evt_ready high one cycle in ready_period while
  // the queues of partition 0 stay full, so that events wait about 1.8
  // million cycles and no single gap in the pops reaches 2^20 cycles. Each
  // cycle with evt_ready high must take an event while one is held. The
  // phase counts as a long stall: its events are free until all are out.
  // Then evt_ready stays high, and the queued events must leave at one per
  // cycle; 16 idle cycles allow a few restarts of the head stage, as after a
  // long stall, and the throughput runs show none in steady flow. Ordinary
  // traffic follows, judged in order again.
  task automatic run_rare_ready(int rare_cycles, int period);
    int skews[64];
    int idle;
    int idle_at_last;
    int quiet;
    int judged;
    int checked;
    longint drained;
    longint rise_cycle;
    longint last_cycle;
    longint out_before;
    longint free_before;
    watchdog_cycles = rare_cycles + 20000;
    for (int c = 0; c < 64; c++)
      skews[c] = random_below(192) - 64;
    start_up(1, 64'h0000_0000_0000_FFFF, 64, skews);
    for (int p = 1; p < 4; p++)
      valid_density[p] = 0;

    // The rare phase: a random word one cycle in 200 on each channel
    for (int c = 0; c < 16; c++) begin
      channel_mode[c] = MODE_SPARSE;
      channel_period[c] = 200;
    end
    model.unordered_begin();
    ready_mode = READY_RARE;
    ready_period = period;
    ready_start = cycle + 1;
    miss_armed = 1;
    wait_cycles(rare_cycles);
    miss_armed = 0;
    hold_all();
    model.unordered_end();

    // The drain, until the port has been quiet for 200 cycles
    ready_mode = READY_HIGH;
    rise_cycle = cycle;
    last_cycle = cycle;
    out_before = transfers;
    idle = 0;
    idle_at_last = 0;
    quiet = 0;
    while (quiet < 200 && cycle - rise_cycle < 20000) begin
      longint taken;
      taken = transfers;
      wait_cycles(1);
      if (transfers != taken) begin
        last_cycle = cycle;
        idle_at_last = idle;
        quiet = 0;
      end else begin
        idle++;
        quiet++;
      end
    end
    $display("rare ready: %0d cycles with evt_ready high in the rare phase, %0d took no event while one was held",
             ready_edges, ready_misses);
    $display("rare ready: %0d events out in %0d cycles after evt_ready stayed high, %0d idle output cycles",
             transfers - out_before, last_cycle - rise_cycle, idle_at_last);
    if (ready_edges < rare_cycles / period - 1)
      bench_fail($sformatf("only %0d cycles with evt_ready high in the rare phase", ready_edges));
    if (transfers - out_before < 1000)
      bench_fail($sformatf("only %0d events out after the rare phase", transfers - out_before));
    if (idle_at_last > 16)
      bench_fail($sformatf("%0d idle output cycles while the events of the rare phase left", idle_at_last));

    // Ordinary traffic: each channel's first event skips the events dropped at
    // the end of the rare phase, and order is judged again
    for (int c = 0; c < 16; c++) begin
      channel_mode[c] = MODE_RANDOM;
      channel_density[c] = 8;
    end
    rise_cycle = cycle;
    free_before = early_free;
    while (model.unordered_left > 0 && cycle - rise_cycle < 3000)
      wait_cycles(1);
    drained = cycle - rise_cycle;
    judged = model.judged_count;
    checked = int'(early_checked);
    wait_cycles(2000);
    judged = model.judged_count - judged;
    checked = int'(early_checked) - checked;
    $display("rare ready: order judged again %0d cycles into the traffic after the drain, %0d events judged, %0d checked against the release latency",
             drained, judged, checked);
    if (model.unordered_left > 0)
      bench_fail($sformatf("%0d events of the rare phase neither delivered nor skipped", model.unordered_left));
    if (early_free != free_before)
      bench_fail($sformatf("%0d events of the rare phase out only after the port had been quiet for 200 cycles",
                           early_free - free_before));
    if (judged < 500 || checked < 500)
      bench_fail($sformatf("only %0d events judged in order and %0d checked against the release latency", judged,
                           checked));
    finish_run();
  endtask

  // Beyond the signoff runs: an idle gap longer than 2^20 cycles, then the
  // time base wrapping at 2^21
  task automatic run_long_idle();
    int skews[64];
    watchdog_cycles = 2300000;
    zero_skews(skews);
    skews[1] = -8;
    skews[17] = 8;
    start_up(0, 64'h0000_0000_0003_000F, 8, skews);

    // Backlog on channel 0 before the idle gap
    ready_mode = READY_LOW;
    channel_mode[0] = MODE_EDGE;
    set_periodic(17, 3, 0, 1);
    wait_cycles(40);
    hold_all();
    ready_mode = READY_HIGH;
    wait_drain(2000);

    wait_cycles(1050000);
    channel_mode[0] = MODE_EDGE;
    set_periodic(1, 5, 0, 1);
    set_periodic(16, 7, 0, 1);
    wait_cycles(200);
    hold_all();
    wait_drain(2000);
    if (model.owed_total() != 0)
      bench_fail("events held after the long idle gap");

    // Across the wrap of the time base
    while (current_time < 2097152 - 300)
      wait_cycles(1);
    channel_mode[0] = MODE_EDGE;
    channel_rotate[0] = 1;
    set_periodic(1, 5, 0, 1);
    set_periodic(16, 7, 0, 1);
    set_periodic(17, 3, 0, 1);
    wait_cycles(600);
    finish_run();
  endtask

  // +phase_cycles=N shortens the long phase of fresh_stall and rare_ready
  function automatic int phase_length(int cycles);
    int length;
    if ($value$plusargs("phase_cycles=%d", length))
      return length;
    return cycles;
  endfunction

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    watchdog_cycles = 60000;

    cycle = 0;
    run_finished = 0;
    high_edges = 0;
    this_edge_index = -1;
    cfg_high_edges = 0;
    first_ready_edge = -1;
    rst_low_edges = 0;
    last_low_edges = 0;
    core_clear_edge = -1;
    cfg_low_edges = 0;
    last_rst_fall_cycle = -1;
    capture_offset = 2;
    checks_armed = 0;
    capture_armed = 0;
    axi_outputs_known = 0;
    word_count = 0;
    transfers = 0;
    events_wrapped = 0;
    latency_hold_until = 0;
    early_checked = 0;
    early_free = 0;
    core_time = 0;
    latency_reset();
    reach_reset();
    measure_start_cycle = 0;
    measure_start_transfers = 0;
    figure_rate = 0;
    phase_running = 0;
    phase_seen = 0;
    phase_wait = 0;
    phase_edge_pending = 0;
    axi_next_id = 0;
    axi_presenting = -1;
    w_countdown = 0;
    axi_pipelined = 0;
    check_response_timing = 0;
    bready_hold_low = 0;
    rready_hold_low = 0;
    evt_seen_valid = 0;
    evt_seen_ready = 0;
    evt_seen_data = '0;
    axi_seen = '{default: '0};
    ready_mode = READY_HIGH;
    ready_density = 256;
    ready_period = 1;
    ready_start = 0;
    miss_armed = 0;
    ready_edges = 0;
    ready_misses = 0;
    for (int c = 0; c < 64; c++) begin
      channel_mode[c] = MODE_HOLD;
      channel_period[c] = 1;
      channel_phase[c] = 0;
      channel_position[c] = 0;
      channel_density[c] = 0;
      channel_rotate[c] = 0;
      channel_level[c] = 0;
      channel_edges[c] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      valid_density[p] = 256;
      smp_data[p] = '0;
      smp_valid[p] = 0;
      driven_data[p] = '0;
      driven_valid[p] = 0;
    end

    rst_n = 1;
    cfg_rst_n = 1;
    evt_ready = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 1;
    rail_good = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Both resets fall after a short delay, so that every asynchronous clear
    // sees a falling edge whatever value the simulator started them from
    #1;
    rst_n = 0;
    cfg_rst_n = 0;

    wait_cycles(2);
    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "bank_off": run_bank_off();
      "bank_cycle": run_bank_cycle();
      "resets": run_resets();
      "axi": run_axi();
      "stall": run_stall();
      "skew": run_skew();
      "window": run_window();
      "quiet": run_quiet();
      "idle_high": run_idle_high();
      "random": run_random();
      "long_idle": run_long_idle();
      "long_stall": run_long_stall((1 << 20) + 64, 1070000);
      "band_stall": run_long_stall(1600000, 1625000);
      "marks_stall": run_long_stall(2700000, 2725000, 400000);
      "fresh_stall": run_fresh_stall(phase_length(1251275), 20000);
      "rare_ready": run_rare_ready(phase_length(2200000), 850);
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
