--- a/rtl/ddc_handshake.sv
+++ b/rtl/ddc_handshake.sv
@@ -212,14 +212,23 @@
   localparam int COUNTERS = 5;
 
   logic [COUNTERS-1:0] count_pulse;
+  logic [COUNTERS-1:0] count_clear;
   logic [15:0]         count_value [COUNTERS];
+  logic                drop_clear;
 
   assign count_pulse = {start_accepted, framing_error, start_ignored, event_dropped, event_admitted};
 
+  // Only DROP_COUNT is cleared by a write. The clear wins over a drop in
+  // the same cycle, so that drop is not counted.
+  assign drop_clear  = take && request_write && (request_addr == 10'h012);
+  assign count_clear = {3'b000, drop_clear, 1'b0};
+
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         count_value[i] <= '0;
+      end else if (count_clear[i]) begin
+        count_value[i] <= '0;
       end else if (count_pulse[i] && (count_value[i] != 16'hFFFF)) begin
         count_value[i] <= count_value[i] + 16'd1;
       end
