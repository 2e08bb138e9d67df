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
