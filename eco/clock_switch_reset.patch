diff --git a/rtl/clock_switch.sv b/rtl/clock_switch.sv
index 1fec894..6a69808 100644
--- a/rtl/clock_switch.sv
+++ b/rtl/clock_switch.sv
@@ -38,22 +38,17 @@ module clock_switch (
   // Release resets per clock
   // The controller and both leg enables see rst_core_n only. rst_mem_n and
   // rst_live_n never reach them, so neither can cut CCLK under a running core.
-  logic rst_switch_n;
-  logic rst_leg_n;
-  logic rst_activity_n;
+  logic       rst_request_n;
+  logic       rst_held_n;
+  logic [1:0] rst_delay;
+  logic       rst_switch_n;
+  logic       rst_activity_n;
 
   reset_sync u_rst_switch (
     .clk      (clk_mem),
     .rst_in_n (rst_core_n),
     .test_mode(test_mode),
-    .rst_out_n(rst_switch_n)
-  );
-
-  reset_sync u_rst_leg (
-    .clk      (live_leg_clk),
-    .rst_in_n (rst_core_n),
-    .test_mode(test_mode),
-    .rst_out_n(rst_leg_n)
+    .rst_out_n(rst_request_n)
   );
 
   reset_sync u_rst_activity (
@@ -63,6 +58,28 @@ module clock_switch (
     .rst_out_n(rst_activity_n)
   );
 
+  // Delay the controller's core reset by four clk_mem edges
+  // A core reset hands CCLK over as a forced release does. The reset
+  // request drops the live selection at the live leg synchronizer at once,
+  // step 1 follows on the falling clk_mem edge after the third delay stage,
+  // and the controller, step 2 and the clk_mem gate enable take the reset
+  // from the fourth. The delay registers have no reset: clk_mem runs during
+  // a core reset and loads them within four cycles.
+  sync_bit #(
+    .RESET_VALUE(1'b1)
+  ) u_rst_hold (
+    .clk  (clk_mem),
+    .rst_n(1'b1),
+    .d    (rst_request_n),
+    .q    (rst_held_n)
+  );
+
+  always_ff @(posedge clk_mem) begin
+    rst_delay <= {rst_delay[0], rst_held_n};
+  end
+
+  assign rst_switch_n = test_mode ? rst_request_n : rst_delay[1];
+
   // Synchronize the mode bit
   logic mode_sync;
 
@@ -192,7 +209,7 @@ module clock_switch (
     if (!rst_switch_n) begin
       live_allow <= 1'b0;
     end else begin
-      live_allow <= live_allow_request;
+      live_allow <= live_allow_request & rst_delay[0];
     end
   end
 
@@ -203,14 +220,23 @@ module clock_switch (
   logic live_selected;
   logic live_selected_delay;
 
-  assign leg_clear_n = rst_leg_n & (live_pass | test_mode);
+  // In scan shift rst_core_n clears the live leg synchronizer directly.
+  assign leg_clear_n = test_mode ? rst_core_n : live_pass;
+
+  // Drop the live selection at a core reset
+  // The request, the synchronized request and the delayed reset overlap,
+  // so the selection stays dropped from the reset's assertion until the
+  // controller is out of reset, however short the reset.
+  logic live_request;
+
+  assign live_request = select_live & rst_request_n & rst_held_n & rst_switch_n;
 
   sync_bit #(
     .FALLING_EDGE(1'b1)
   ) u_live_sync (
     .clk  (live_leg_clk),
     .rst_n(leg_clear_n),
-    .d    (select_live),
+    .d    (live_request),
     .q    (live_selected)
   );
 
