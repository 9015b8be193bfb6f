--- a/rtl/vtt.sv
+++ b/rtl/vtt.sv
@@ -110,6 +110,7 @@
   logic                  tpl_valid;
   logic                  tpl_wait;
   logic                  done_event;
+  logic                  record_converged;
   logic                  pkt_error_event;
 
   vtt_cfg_axil u_cfg_axil (
@@ -164,6 +165,7 @@
     .tpl_valid       (tpl_valid),
     .tpl_wait        (tpl_wait),
     .done_event      (done_event),
+    .record_converged(record_converged),
     .pkt_error_event (pkt_error_event),
     .irq             (irq)
   );
@@ -332,6 +334,8 @@
   logic [31:0]            record_iterations;
   logic [31:0]            record_dropped;
 
+  assign record_converged = record_status[0];
+
   vtt_sequencer u_sequencer (
     .clk               (clk_core_group[3]),
     .rst_n             (core_rst_n),
--- a/rtl/vtt_pkg.sv
+++ b/rtl/vtt_pkg.sv
@@ -49,7 +49,7 @@
   parameter logic [9:0] ADDR_THRESH_T = 10'h01C;
   parameter logic [9:0] ADDR_POSE = 10'h020;
   parameter logic [9:0] ADDR_HINV = 10'h100;
-  parameter logic [31:0] BLOCK_ID = 32'h5654_0002;
+  parameter logic [31:0] BLOCK_ID = 32'h5654_0003;
 
   // COMMANDS
   parameter int CMD_START = 0;
--- a/rtl/vtt_regs.sv
+++ b/rtl/vtt_regs.sv
@@ -30,6 +30,7 @@
   input  logic                         tpl_valid,
   input  logic                         tpl_wait,
   input  logic                         done_event,
+  input  logic                         record_converged,
   input  logic                         pkt_error_event,
   output logic                         irq
 );
@@ -134,22 +135,25 @@
   end
 
   // INTERRUPTS
-  logic [1:0] irq_status;
-  logic [1:0] irq_enable;
-  logic [1:0] irq_status_next;
-  logic [1:0] irq_enable_next;
-  logic [1:0] irq_clear;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_status_next;
+  logic [2:0] irq_enable_next;
+  logic [2:0] irq_clear;
+  logic       not_converged_event;
 
   // Each event is high for two core cycles, which span exactly one edge of this clock,
-  // so it is taken as a level
-  assign irq_clear = (control_write && low_index == INDEX_IRQ_STATUS) ? reg_wdata[1:0] : 2'b00;
-  assign irq_status_next = {pkt_error_event, done_event} | (irq_status & ~irq_clear);
-  assign irq_enable_next = (control_write && low_index == INDEX_IRQ_ENABLE) ? reg_wdata[1:0] : irq_enable;
+  // so it is taken as a level. The converged bit is the sent record's until the next
+  // START, which the core can take only after that edge.
+  assign not_converged_event = done_event && !record_converged;
+  assign irq_clear = (control_write && low_index == INDEX_IRQ_STATUS) ? reg_wdata[2:0] : 3'b000;
+  assign irq_status_next = {not_converged_event, pkt_error_event, done_event} | (irq_status & ~irq_clear);
+  assign irq_enable_next = (control_write && low_index == INDEX_IRQ_ENABLE) ? reg_wdata[2:0] : irq_enable;
 
   always_ff @(posedge clk_group[0] or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
       irq <= 1'b0;
     end else begin
       irq_status <= irq_status_next;
@@ -231,8 +235,8 @@
     low_word = '0;
     low_word[INDEX_ID] = BLOCK_ID;
     low_word[INDEX_STATUS] = {28'd0, tpl_wait, !core_ready, tpl_valid, core_busy};
-    low_word[INDEX_IRQ_STATUS] = {30'd0, irq_status};
-    low_word[INDEX_IRQ_ENABLE] = {30'd0, irq_enable};
+    low_word[INDEX_IRQ_STATUS] = {29'd0, irq_status};
+    low_word[INDEX_IRQ_ENABLE] = {29'd0, irq_enable};
     low_word[INDEX_ITER_LIMIT] = {8'd0, iter_word};
     low_word[INDEX_THRESH_A +: 8] = group0_word;
   end
