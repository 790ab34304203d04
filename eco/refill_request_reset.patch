diff --git a/rtl/refill_engine.sv b/rtl/refill_engine.sv
index e24723d..3410112 100644
--- a/rtl/refill_engine.sv
+++ b/rtl/refill_engine.sv
@@ -412,11 +412,17 @@ module refill_engine #(
   // refill_req_valid is cleared at once by either reset, as the port
   // requires. A stream with any entry in flight, stale or not, waits, so the
   // port never has two requests of one stream outstanding.
+  // A request is only loaded while the synchronized acknowledge is high. A
+  // core reset with no clk_mem edge inside it releases rst_core_memory_n on
+  // the second edge, when the acknowledge synchronizer has just fallen but
+  // the run state leaves MEMORY_RUN only on the third; without the
+  // acknowledge term, a request queued before the reset would reach the
+  // port on that third edge.
   logic rst_request_n;
   logic request_load;
 
   assign rst_request_n = rst_mem_side_n & rst_core_memory_n;
-  assign request_load = memory_running && request_available && (!refill_req_valid || request_accept)
+  assign request_load = memory_running && core_acknowledge_sync && request_available && (!refill_req_valid || request_accept)
                         && order_count + 3'(request_accept) < 3'(OUTSTANDING)
                         && !order_holds[request_head[REQUEST_WIDTH-1 -: 2]]
                         && !(refill_req_valid && refill_req_stream == request_head[REQUEST_WIDTH-1 -: 2]);
