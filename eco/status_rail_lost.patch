diff --git a/rtl/tcf_axi_lite.sv b/rtl/tcf_axi_lite.sv
index 66db59d..b53c0eb 100644
--- a/rtl/tcf_axi_lite.sv
+++ b/rtl/tcf_axi_lite.sv
@@ -3,8 +3,9 @@
 // An accepted write becomes a one core-cycle write pulse in the second core cycle after
 // the cfg_clk edge that accepted it, and an accepted read a read pulse one core cycle
 // later, so a write and a read accepted together see the write first. The response
-// carries SLVERR when the core domain was in reset during the pulse. CTRL and WINDOW
-// live here, and the register slices decode the rest from the register bus.
+// carries SLVERR when the core domain was in reset during the pulse. CTRL, WINDOW and
+// the rail_lost flag of STATUS live here, and the register slices decode the rest from
+// the register bus.
 module tcf_axi_lite (
   input  logic        clk,
   input  logic        cfg_clk,
@@ -64,6 +65,9 @@ module tcf_axi_lite (
   logic       read_error;
   logic [20:0] local_value;
   logic [20:0] local_word;
+  logic       rail_lost;
+  logic       rail_lost_set;
+  logic       rail_lost_clear;
 
   // write channel
   assign accept_write = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
@@ -162,11 +166,26 @@ module tcf_axi_lite (
     end
   end
 
+  // STATUS rail_lost flag
+  // The sequencer leaves WAKE or ON (bank_state not OFF) for OFF in the next cycle
+  // whenever bank_en and rail_good_sync are not both high, so a low rail with the
+  // enable still set is a drop by the rail. A set wins over a clear in the same cycle.
+  assign rail_lost_set = (bank_state != 2'd0) & bank_en & ~rail_good_sync;
+  assign rail_lost_clear = write_pulse & (bus_address == STATUS) & write_strobe[0] & write_data[3];
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      rail_lost <= 1'b0;
+    end else begin
+      rail_lost <= rail_lost_set | (rail_lost & ~rail_lost_clear);
+    end
+  end
+
   // local read word and access status
   always_comb begin
     case (bus_address)
       CTRL: local_value = {20'd0, bank_en};
-      STATUS: local_value = {18'd0, rail_good_sync, bank_state};
+      STATUS: local_value = {17'd0, rail_lost, rail_good_sync, bank_state};
       WINDOW: local_value = {13'd0, cfg_window};
       TIME: local_value = cap_time;
       default: local_value = '0;
diff --git a/tb/tcf_model.sv b/tb/tcf_model.sv
index 7adeb8f..6045e01 100644
--- a/tb/tcf_model.sv
+++ b/tb/tcf_model.sv
@@ -32,6 +32,8 @@ package tcf_model_pkg;
   localparam logic [1:0] BANK_WAKE = 2'd1;
   localparam logic [1:0] BANK_ON = 2'd2;
 
+  localparam int FLAG_HISTORY = 4096;
+
   // How an expected event may be missing from the output without a lost flag.
   // RISING: made only once the channel's effective enable has risen, so the
   // events made in an enable window are a suffix of the window's events.
@@ -120,6 +122,26 @@ package tcf_model_pkg;
     logic [23:0] last_ts;
     longint last_full_ts;
 
+    // STATUS rail_lost, followed edge by edge in capture time units
+    typedef struct {
+      longint at;
+      logic value;
+    } timed_bit_t;
+    timed_bit_t bank_en_changes[$];
+    longint rail_lost_clears[$];
+    bit flag_followed;
+    int flag_epoch;
+    logic rail_last;
+    logic sync_last;
+    logic bank_en_last;
+    logic set_next;
+    logic rail_lost;
+    logic flag_history[FLAG_HISTORY];
+    longint flag_history_time[FLAG_HISTORY];
+    int flag_reads_judged;
+    int flag_sets;
+    int flag_clears;
+
     // Error reporting
     int errors;
     string first_error;
@@ -132,6 +154,10 @@ package tcf_model_pkg;
       next_window = 1;
       made_count = 0;
       delivered_total = 0;
+      flag_epoch = 0;
+      flag_reads_judged = 0;
+      flag_sets = 0;
+      flag_clears = 0;
       core_reset_end();
     endfunction
 
@@ -153,6 +179,8 @@ package tcf_model_pkg;
       for (int p = 0; p < PARTITIONS; p++)
         partition_alive[p] = 0;
       registers_known = 0;
+      flag_followed = 0;
+      flag_epoch++;
     endfunction
 
     // rst_n rose: the word captured at E2 is the first one of the new epoch
@@ -190,6 +218,78 @@ package tcf_model_pkg;
       foreach (alive_from[p])
         alive_from[p] = 0;
       order_valid = 0;
+      rail_lost_reset();
+    endfunction
+
+    // STATUS rail_lost
+
+    // Sequencer, synchronizer and flag cleared
+    function void rail_lost_reset();
+      bank_en_changes.delete();
+      rail_lost_clears.delete();
+      rail_last = 0;
+      sync_last = 0;
+      bank_en_last = 0;
+      set_next = 0;
+      rail_lost = 0;
+      foreach (flag_history_time[i])
+        flag_history_time[i] = -1000000;
+      flag_followed = 1;
+    endfunction
+
+    function int history_index(longint t);
+      return int'(((t % FLAG_HISTORY) + FLAG_HISTORY) % FLAG_HISTORY);
+    endfunction
+
+    // One core edge at capture time t, with rail_good as that edge samples
+    // it. rail_good_sync is the rail of the edge before, the bank leaves OFF
+    // one edge after a cycle with bank_en and rail_good_sync both high, and
+    // the flag sets one edge after a cycle in which the bank is out of OFF
+    // with bank_en high and rail_good_sync low.
+    function void rail_lost_edge(longint t, logic rail);
+      logic bank_en_now;
+      logic sync_now;
+      logic live_now;
+      bit clear_now;
+      if (!flag_followed)
+        return;
+      bank_en_now = bank_en_last;
+      while (bank_en_changes.size() > 0 && bank_en_changes[0].at <= t) begin
+        bank_en_now = bank_en_changes[0].value;
+        void'(bank_en_changes.pop_front());
+      end
+      clear_now = 0;
+      while (rail_lost_clears.size() > 0 && rail_lost_clears[0] <= t) begin
+        void'(rail_lost_clears.pop_front());
+        clear_now = 1;
+      end
+      sync_now = rail_last;
+      live_now = bank_en_last & sync_last;
+      if (clear_now && rail_lost && !set_next)
+        flag_clears++;
+      rail_lost = set_next | (rail_lost & ~clear_now);
+      set_next = live_now & bank_en_now & ~sync_now;
+      if (set_next)
+        flag_sets++;
+      flag_history[history_index(t)] = rail_lost;
+      flag_history_time[history_index(t)] = t;
+      bank_en_last = bank_en_now;
+      sync_last = sync_now;
+      rail_last = rail;
+    endfunction
+
+    // A STATUS read performed at edge sample_time (C2) returns the flag as
+    // that edge left it. A read whose sample edge the bench did not follow,
+    // across a core reset, is not judged.
+    function void check_rail_lost(logic [31:0] value, longint sample_time, int epoch, longint cycle);
+      int index;
+      index = history_index(sample_time);
+      if (epoch != flag_epoch || !flag_followed || flag_history_time[index] != sample_time)
+        return;
+      flag_reads_judged++;
+      if (value[3] !== flag_history[index])
+        fail($sformatf("cycle %0d: STATUS read %08h, rail_lost expected %0d at capture time %0d", cycle, value,
+                       flag_history[index], sample_time));
     endfunction
 
     // Upper bank power
@@ -315,14 +415,23 @@ package tcf_model_pkg;
       return int'((address - ADDR_SKEW) >> 2);
     endfunction
 
-    // A write accepted at a configuration clock edge
+    // A write accepted at a configuration clock edge. It takes effect at
+    // C2, two edges later.
     function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                 longint accept_time);
       logic [63:0] old_enables;
       old_enables = {enable_hi, enable_lo};
       case (address)
-        ADDR_CTRL:
+        ADDR_CTRL: begin
+          timed_bit_t change;
           ctrl = merge_strobes(ctrl, data, strobe) & 32'h1;
+          change.at = accept_time + 2;
+          change.value = ctrl[0];
+          bank_en_changes.push_back(change);
+        end
+        ADDR_STATUS:
+          if (strobe[0] && data[3])
+            rail_lost_clears.push_back(accept_time + 2);
         ADDR_WINDOW:
           window_register = merge_strobes(window_register, data, strobe) & 32'hFF;
         ADDR_ENABLE_LO:
diff --git a/tb/tcf_tb.sv b/tb/tcf_tb.sv
index e6f544d..cde22d9 100644
--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -225,6 +225,8 @@ module tcf_tb;
     read_class_t read_class;
     logic [31:0] read_expected;
     bit read_known;
+    longint read_sample_time;
+    int read_epoch;
   } axi_result_t;
 
   axi_request_t axi_requests[int];
@@ -465,6 +467,9 @@ module tcf_tb;
                                      axi_seen.rdata, axi_results[id].read_expected));
             READ_TIME:
               model.check_time(axi_seen.rdata, axi_results[id].ar_time + 3, 0);
+            READ_STATUS:
+              model.check_rail_lost(axi_seen.rdata, axi_results[id].read_sample_time, axi_results[id].read_epoch,
+                                    cycle);
             default: ;
           endcase
         end
@@ -514,6 +519,8 @@ module tcf_tb;
         axi_results[id].read_class = model.register_read(request.read_address, value);
         axi_results[id].read_expected = value;
         axi_results[id].read_known = model.registers_known && rst_low_edges == 0 && high_edges >= 3;
+        axi_results[id].read_sample_time = current_time + 2;
+        axi_results[id].read_epoch = model.flag_epoch;
         s_axi_arvalid = 0;
         read_outstanding.push_back(id);
       end
@@ -647,6 +654,10 @@ module tcf_tb;
     else if (cfg_edge && this_edge >= 2 && first_ready_edge < 0)
       first_ready_edge = this_edge;
 
+    // Sequencer and rail_lost at the edge
+    if (this_edge >= 0)
+      model.rail_lost_edge(current_time, rail_good);
+
     // Words captured at the edge
     if (capture_armed && this_edge >= capture_offset)
       for (int p = 0; p < 4; p++)
@@ -807,6 +818,8 @@ module tcf_tb;
     result.read_class = READ_EXACT;
     result.read_expected = '0;
     result.read_known = 0;
+    result.read_sample_time = 0;
+    result.read_epoch = -1;
     return result;
   endfunction
 
@@ -856,15 +869,21 @@ module tcf_tb;
       bench_fail($sformatf("read of %03h answered %0d", address, axi_results[id].rresp));
   endtask
 
-  task automatic read_status(output logic [1:0] bank_state, output logic rail);
+  task automatic read_status_flag(output logic [1:0] bank_state, output logic rail, output logic rail_lost);
     logic [31:0] value;
     axi_read(ADDR_STATUS, value);
     bank_state = value[1:0];
     rail = value[2];
-    if (value[31:3] != 0 || value[1:0] == 2'd3)
+    rail_lost = value[3];
+    if (value[31:4] != 0 || value[1:0] == 2'd3)
       bench_fail($sformatf("STATUS read %08h", value));
   endtask
 
+  task automatic read_status(output logic [1:0] bank_state, output logic rail);
+    logic rail_lost;
+    read_status_flag(bank_state, rail, rail_lost);
+  endtask
+
   task automatic expect_status(logic [1:0] bank_state, logic rail);
     logic [1:0] state_seen;
     logic rail_seen;
@@ -874,6 +893,16 @@ module tcf_tb;
                            bank_state, rail));
   endtask
 
+  task automatic expect_status_flag(logic [1:0] bank_state, logic rail, logic rail_lost);
+    logic [1:0] state_seen;
+    logic rail_seen;
+    logic flag_seen;
+    read_status_flag(state_seen, rail_seen, flag_seen);
+    if (state_seen != bank_state || rail_seen != rail || flag_seen != rail_lost)
+      bench_fail($sformatf("STATUS bank state %0d rail %0d rail_lost %0d, expected %0d, %0d and %0d", state_seen,
+                           rail_seen, flag_seen, bank_state, rail, rail_lost));
+  endtask
+
   task automatic wait_bank_state(logic [1:0] bank_state, int limit);
     logic [1:0] state_seen;
     logic rail_seen;
@@ -1029,6 +1058,187 @@ module tcf_tb;
     wait_bank_state(BANK_OFF, 100);
   endtask
 
+  // rail_good falls in ON and returns: rail_lost is set and stays set
+  task automatic rail_cycle_in_on();
+    bank_down_by_rail();
+    expect_status_flag(BANK_OFF, 0, 1);
+    wait_cycles(50);
+    bank_up_by_rail();
+    wait_bank_state(BANK_ON, 200);
+    expect_status_flag(BANK_ON, 1, 1);
+  endtask
+
+  // rail_good falls in ON with a STATUS clear at a random distance, and
+  // again in WAKE after a random number of cycles, before the bank reaches
+  // ON at W + 16. The bank is left on.
+  task automatic rail_falls_random();
+    int id;
+    axi_request_t request;
+    int clear_delay;
+    int wake_cycles;
+    request = '{default: '0};
+    request.do_write = 1;
+    request.write_address = ADDR_STATUS;
+    request.write_data = random32() | 32'h8;
+    request.write_strobe = 4'(random_below(16));
+    clear_delay = random_below(12);
+    wake_cycles = 1 + random_below(14);
+    fork
+      begin
+        wait_cycles(clear_delay);
+        axi_submit(request, id);
+        axi_wait(id);
+      end
+      bank_down_by_rail();
+    join
+    wait_cycles(random_below(40));
+    bank_up_by_rail();
+    wait_cycles(wake_cycles);
+    bank_going_down();
+    rail_good = 0;
+    wait_bank_state(BANK_OFF, 100);
+    wait_cycles(random_below(40));
+    bank_up_by_rail();
+    wait_bank_state(BANK_ON, 200);
+  endtask
+
+  // The power request cleared in ON with rail_good falling a random number
+  // of cycles later, then both restored. The bank is left on.
+  task automatic request_and_rail_random();
+    int fall_delay;
+    fall_delay = random_below(10);
+    bank_going_down();
+    fork
+      axi_write(ADDR_CTRL, 32'h0);
+      begin
+        wait_cycles(fall_delay);
+        rail_good = 0;
+      end
+    join
+    wait_bank_state(BANK_OFF, 100);
+    wait_cycles(random_below(40));
+    bank_up();
+  endtask
+
+  // STATUS writes that must not clear rail_lost: bit 3 without strobe 0,
+  // strobe 0 without bit 3, no strobe, and bit 3 at every address one bit
+  // away from STATUS that can take it unchanged
+  task automatic status_writes_keep(logic [1:0] bank_state, logic rail);
+    logic [11:0] neighbours[8];
+    logic [31:0] value;
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
+    axi_write(ADDR_STATUS, 32'hFFFF_FFF7);
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b0000);
+    neighbours = '{ADDR_CTRL, ADDR_TIME, ADDR_ENABLE_HI, 12'h044, 12'h084, 12'h204, 12'h404, 12'h804};
+    foreach (neighbours[i])
+      if (neighbours[i] == ADDR_CTRL)
+        axi_write(ADDR_CTRL, model.ctrl | 32'h8);
+      else if (neighbours[i] == ADDR_ENABLE_HI)
+        axi_write(ADDR_ENABLE_HI, model.enable_hi | 32'h8, model.enable_hi[3] ? 4'hF : 4'h0);
+      else
+        axi_write(neighbours[i], 32'hFFFF_FFFF);
+    axi_read(ADDR_CTRL, value);
+    expect_status_flag(bank_state, rail, 1);
+  endtask
+
+  // A power request cleared near a rail_good fall, one core cycle apart
+  // from trial to trial. With D the edge before the fall and A the edge
+  // accepting the CTRL write, bank_en clears at A + 2 and the fall reaches
+  // rail_good_sync at D + 2 (R1). The flag sets only when bank_en is still
+  // high in the cycle after R1, that is when A > D. The bank is taken to
+  // WAKE only, so its partitions never run.
+  task automatic rail_lost_enable_sweep();
+    int id;
+    axi_request_t request;
+    longint drop_edge;
+    int distance;
+    bit seen_tie;
+    bit seen_after;
+    seen_tie = 0;
+    seen_after = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      rail_good = 1;
+      wait_cycles(4);
+      axi_write(ADDR_STATUS, 32'h0000_0008, 4'b0001);
+      axi_write(ADDR_CTRL, 32'h1);
+      wait_cycles(trial % 2 == 0 ? 2 : 3);
+      request = '{default: '0};
+      request.do_write = 1;
+      request.write_address = ADDR_CTRL;
+      request.write_data = 32'h0;
+      request.write_strobe = 4'hF;
+      fork
+        begin
+          axi_submit(request, id);
+          axi_wait(id);
+        end
+        begin
+          wait_cycles(trial / 2 + 1);
+          rail_good = 0;
+          drop_edge = this_edge_index;
+        end
+      join
+      if (axi_results[id].bresp != RESP_OKAY)
+        bench_fail("CTRL write in the enable sweep not answered OKAY");
+      distance = int'(axi_results[id].aw_edge - drop_edge);
+      seen_tie |= distance == 0;
+      seen_after |= distance == 1;
+      wait_cycles(8);
+      $display("rail_lost enable sweep: CTRL accepted %0d cycles from the fall, flag %0d expected", distance,
+               distance > 0);
+      expect_status_flag(BANK_OFF, 0, distance > 0);
+    end
+    if (!seen_tie || !seen_after)
+      bench_fail("bank_en sweep did not place the clear on R1 and one cycle later");
+  endtask
+
+  // A STATUS clear near a rail_good fall in WAKE. The clear acts at A + 2
+  // and the set at D + 3 (R2), and a set wins over a clear of the same
+  // cycle, so the flag stays set when A <= D + 1.
+  task automatic rail_lost_clear_sweep();
+    int id;
+    axi_request_t request;
+    longint drop_edge;
+    int distance;
+    bit seen_tie;
+    bit seen_after;
+    seen_tie = 0;
+    seen_after = 0;
+    axi_write(ADDR_CTRL, 32'h1);
+    for (int trial = 0; trial < 16; trial++) begin
+      rail_good = 1;
+      wait_cycles(trial % 2 == 0 ? 6 : 7);
+      request = '{default: '0};
+      request.do_write = 1;
+      request.write_address = ADDR_STATUS;
+      request.write_data = 32'h0000_0008;
+      request.write_strobe = 4'hF;
+      fork
+        begin
+          axi_submit(request, id);
+          axi_wait(id);
+        end
+        begin
+          wait_cycles(trial / 2 + 1);
+          rail_good = 0;
+          drop_edge = this_edge_index;
+        end
+      join
+      if (axi_results[id].bresp != RESP_OKAY)
+        bench_fail("STATUS write in the clear sweep not answered OKAY");
+      distance = int'(axi_results[id].aw_edge - drop_edge);
+      seen_tie |= distance == 1;
+      seen_after |= distance == 2;
+      wait_cycles(8);
+      $display("rail_lost clear sweep: STATUS accepted %0d cycles from the fall, flag %0d expected", distance,
+               distance <= 1);
+      expect_status_flag(BANK_OFF, 0, distance <= 1);
+    end
+    if (!seen_tie || !seen_after)
+      bench_fail("rail_lost clear sweep did not place the clear on the set and one cycle later");
+    axi_write(ADDR_CTRL, 32'h0);
+  endtask
+
   function automatic void set_mode(logic [63:0] channels, int mode);
     for (int c = 0; c < 64; c++)
       if (channels[c])
@@ -1146,6 +1356,8 @@ module tcf_tb;
     run_finished = 1;
     $display("summary: test %s, %0d cycles, %0d events made, %0d delivered, %0d lost", test_name, cycle,
              model.made_count, model.delivered_total, model.lost_total());
+    $display("rail_lost: %0d STATUS reads judged, %0d sets, %0d clears", model.flag_reads_judged, model.flag_sets,
+             model.flag_clears);
     $display("FIGURE cycles %0d", cycle);
     if (model.errors == 0)
       $display("BENCH PASS");
@@ -1303,12 +1515,20 @@ module tcf_tb;
     ready_density = 200;
     wait_cycles(1000);
 
+    // rail_good rises and falls without a power request
+    rail_good = 1;
+    wait_cycles(8);
+    expect_status_flag(BANK_OFF, 1, 0);
+    rail_good = 0;
+    wait_cycles(8);
+    expect_status_flag(BANK_OFF, 0, 0);
+
     // A power request without rail_good leaves the bank off
     axi_write(ADDR_CTRL, 32'h1);
     wait_cycles(100);
-    expect_status(BANK_OFF, 0);
+    expect_status_flag(BANK_OFF, 0, 0);
     wait_cycles(700);
-    expect_status(BANK_OFF, 0);
+    expect_status_flag(BANK_OFF, 0, 0);
     finish_run();
   endtask
 
@@ -1447,7 +1667,12 @@ module tcf_tb;
 
     // rail_good falls in ON
     bank_down_by_rail();
-    expect_status(BANK_OFF, 0);
+    expect_status_flag(BANK_OFF, 0, 1);
+
+    // Writes that keep rail_lost, then its write-one-to-clear
+    status_writes_keep(BANK_OFF, 0);
+    axi_write(ADDR_STATUS, 32'h0000_0008, 4'b0001);
+    expect_status_flag(BANK_OFF, 0, 0);
     wait_cycles(300);
 
     // rail_good rises with the power request still set, and falls in WAKE
@@ -1472,7 +1697,7 @@ module tcf_tb;
         bench_fail("bank reached ON after rail_good fell in WAKE");
     end while (state_seen != BANK_OFF && cycle - start < 100);
     wait_cycles(60);
-    expect_status(BANK_OFF, 0);
+    expect_status_flag(BANK_OFF, 0, 1);
     wait_cycles(200);
 
     // Power-up through rail_good, the power request still set; channel 49
@@ -1482,12 +1707,28 @@ module tcf_tb;
     wait_bank_state(BANK_ON, 200);
     wait_cycles(20);
     channel_mode[49] = MODE_RANDOM;
+
+    // rail_lost outlives the power-up, and STATUS writes leave the bank on
+    expect_status_flag(BANK_ON, 1, 1);
+    status_writes_keep(BANK_ON, 1);
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_status_flag(BANK_ON, 1, 0);
     wait_cycles(500);
 
     // Power request cleared in ON
     bank_down_by_control();
+    expect_status_flag(BANK_OFF, 1, 0);
     wait_cycles(300);
 
+    // rail_good falls with the bank off
+    rail_good = 0;
+    wait_cycles(8);
+    expect_status_flag(BANK_OFF, 0, 0);
+
+    // bank_en and rail_lost clears around a rail_good fall
+    rail_lost_enable_sweep();
+    rail_lost_clear_sweep();
+
     // Power request set again: 64-channel capture restored
     channel_mode[33] = MODE_EDGE;
     bank_up();
@@ -1527,6 +1768,7 @@ module tcf_tb;
     ready_mode = READY_RANDOM;
     ready_density = 180;
     wait_cycles(400);
+    rail_cycle_in_on();
 
     // Core reset alone, a write waiting on the bus through it
     request = '{default: '0};
@@ -1553,7 +1795,7 @@ module tcf_tb;
     axi_read(ADDR_SKEW + 12'h004, value);
     axi_read(ADDR_CTRL, value);
     axi_read(ADDR_TIME, value);
-    expect_status(BANK_OFF, 1);
+    expect_status_flag(BANK_OFF, 1, 0);
 
     // Traffic again after the core reset
     write_all_skews(skews);
@@ -1561,6 +1803,7 @@ module tcf_tb;
     write_enables('1);
     bank_up();
     wait_cycles(400);
+    rail_cycle_in_on();
 
     // Configuration reset alone, a read in flight
     request = '{default: '0};
@@ -1589,7 +1832,7 @@ module tcf_tb;
     axi_read(ADDR_WINDOW, value);
     axi_read(ADDR_ENABLE_HI, value);
     axi_read(ADDR_CTRL, value);
-    expect_status(BANK_ON, 1);
+    expect_status_flag(BANK_ON, 1, 1);
     wait_cycles(400);
 
     // Power-on again, configuration reset released first
@@ -1625,6 +1868,7 @@ module tcf_tb;
                            first_ready_edge + 2));
     axi_read(ADDR_TIME, value);
     axi_read(ADDR_WINDOW, value);
+    expect_status_flag(BANK_OFF, 1, 0);
     write_all_skews(skews);
     write_enables('1);
     bank_up();
@@ -2425,6 +2669,9 @@ module tcf_tb;
     int window;
     logic [63:0] enables;
     logic [31:0] value;
+    logic [1:0] state_seen;
+    logic rail_seen;
+    logic [3:0] strobe;
     watchdog_cycles = 14000;
     window = random_below(256);
     for (int c = 0; c < 64; c++)
@@ -2452,6 +2699,19 @@ module tcf_tb;
         wait_cycles(40 + random_below(40));
         axi_read(ADDR_TIME, value);
         axi_read(ADDR_ENABLE_LO + 12'(4 * random_below(2)), value);
+
+        // Bank power and STATUS accesses
+        case (random_below(10))
+          0: rail_falls_random();
+          1: request_and_rail_random();
+          2, 3: begin
+            value = random32();
+            strobe = 4'(random_below(16));
+            axi_write(ADDR_STATUS, value, strobe);
+          end
+          4: read_status(state_seen, rail_seen);
+          default: ;
+        endcase
       end
 
       // New enables in mid-traffic
diff --git a/tests/isonet/tcf_isonet_tb.sv b/tests/isonet/tcf_isonet_tb.sv
index f9aae35..4ea634f 100644
--- a/tests/isonet/tcf_isonet_tb.sv
+++ b/tests/isonet/tcf_isonet_tb.sv
@@ -216,11 +216,19 @@ module tcf_isonet_tb;
   bit reported_output [3][256];
   bit reported_input [1024];
 
+  // rail_good as each rising edge samples it
+  logic rail_at_edge;
+  always @(posedge clk) rail_at_edge <= rail_good;
+
   // Account for the rising edge just passed
   function automatic void step();
     int edge_index;
     edge_index = edges;
 
+    // the sequencer and rail_lost at the edge
+    if (e0 > 0)
+      model.rail_lost_edge(capture_time(edge_index), rail_at_edge);
+
     // words captured at the edge
     if (e0 > 0 && capture_time(edge_index) >= 0)
       for (int partition = 0; partition < 4; partition++)
@@ -436,15 +444,18 @@ module tcf_isonet_tb;
     fail($sformatf("bank state %b, expected %s", status[1:0], name));
   endtask
 
-  // No overflow flag, and STATUS as given
+  // No overflow flag, and STATUS as given, with rail_lost as the model has it
   task automatic check_registers(logic [2:0] status, string phase);
     logic [31:0] data;
+    logic [3:0] expected;
     read_register(ADDR_OVF_LO, data);
     if (data !== '0) fail($sformatf("OVF_LO %h %s", data, phase));
     read_register(ADDR_OVF_HI, data);
     if (data !== '0) fail($sformatf("OVF_HI %h %s", data, phase));
+    expected = {model.rail_lost, status};
     read_register(ADDR_STATUS, data);
-    if (data !== 32'(status)) fail($sformatf("STATUS %h %s, expected %h", data, phase, status));
+    if (data !== 32'(expected)) fail($sformatf("STATUS %h %s, expected %h", data, phase, expected));
+    else $display("STATUS %h %s, rail_lost %0d as the model has it", data, phase, model.rail_lost);
   endtask
 
   function automatic void set_traffic(int first, int last, int rate);
