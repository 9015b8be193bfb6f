--- a/rtl/vtt_pkg.sv
+++ b/rtl/vtt_pkg.sv
@@ -49,7 +49,7 @@
   parameter logic [9:0] ADDR_THRESH_T = 10'h01C;
   parameter logic [9:0] ADDR_POSE = 10'h020;
   parameter logic [9:0] ADDR_HINV = 10'h100;
-  parameter logic [31:0] BLOCK_ID = 32'h5654_0001;
+  parameter logic [31:0] BLOCK_ID = 32'h5654_0002;
 
   // COMMANDS
   parameter int CMD_START = 0;
--- a/rtl/vtt_sequencer.sv
+++ b/rtl/vtt_sequencer.sv
@@ -100,6 +100,7 @@
   logic             used_enough;
   logic             passed;
   logic             starved;
+  logic             limit_used;
   logic             last_iteration;
   logic             packet_error;
   logic             drop_packet;
@@ -124,7 +125,8 @@
     endcase
     passed = update_converged && used_enough;
     starved = update_converged && !used_enough;
-    last_iteration = passed || 9'(iterations[level]) + 9'd1 >= 9'(iter_limit[level]);
+    limit_used = 9'(iterations[level]) + 9'd1 >= 9'(iter_limit[level]);
+    last_iteration = passed || limit_used;
     packet_error = pkt_done && !pkt_good && (state == TEMPLATE || state == WINDOW);
     drop_packet = abort && !pkt_done && (state == TEMPLATE || (state == WINDOW && !window_taken));
 
@@ -282,12 +284,16 @@
 
   // RECORD FIELDS
   logic        converged;
+  logic        few_samples;
+  logic        limit_reached;
   logic [7:0]  record_number;
   logic [31:0] dropped_total;
 
   always_ff @(posedge clk) begin
     if (start_command) begin
       converged <= 1'b0;
+      few_samples <= 1'b0;
+      limit_reached <= 1'b0;
       iterations <= '{3{8'd0}};
       dropped_total <= '0;
     end else begin
@@ -296,6 +302,8 @@
       end
       if (state == UPDATE && update_done) begin
         converged <= passed;
+        few_samples <= starved;
+        limit_reached <= !update_converged && limit_used;
         iterations[level] <= iterations[level] + 8'd1;
       end
     end
@@ -309,7 +317,7 @@
     end
   end
 
-  assign record_status = {8'($signed(ncc_dy)), 8'($signed(ncc_dx)), record_number, 6'd0, ncc_valid, converged};
+  assign record_status = {8'($signed(ncc_dy)), 8'($signed(ncc_dx)), record_number, 4'd0, limit_reached, few_samples, ncc_valid, converged};
   assign record_iterations = {8'd0, iterations[0], iterations[1], iterations[2]};
   assign record_dropped = dropped_total;
 
