--- a/tests/scan/vtt_scan_tb.sv
+++ b/tests/scan/vtt_scan_tb.sv
@@ -64,6 +64,97 @@
     end
   end
 
+  // SRAMS IN SHIFT
+  // No memory may start an access while scan_en is high. An access starts on A_CLK with
+  // A_MEN high, or on A_BIST_CLK when A_BIST_EN and A_BIST_MEN are high, so from the first
+  // clk_core edge after scan_en rises until it falls all three enables must be low and
+  // both clocks low and still. The half cycle before that edge is left to the scan_en tree.
+  localparam int SRAMS = 10;
+  localparam string SRAM_NAMES [SRAMS] = '{
+    "g_lane[0].u_lane.g_bank[0].u_sram.u_mem",
+    "g_lane[0].u_lane.g_bank[1].u_sram.u_mem",
+    "g_lane[0].u_lane.g_bank[2].u_sram.u_mem",
+    "g_lane[0].u_lane.g_bank[3].u_sram.u_mem",
+    "g_lane[0].u_lane.u_template.u_mem",
+    "g_lane[1].u_lane.g_bank[0].u_sram.u_mem",
+    "g_lane[1].u_lane.g_bank[1].u_sram.u_mem",
+    "g_lane[1].u_lane.g_bank[2].u_sram.u_mem",
+    "g_lane[1].u_lane.g_bank[3].u_sram.u_mem",
+    "g_lane[1].u_lane.u_template.u_mem"
+  };
+  localparam string ENABLE_PINS [3] = '{"A_MEN", "A_BIST_EN", "A_BIST_MEN"};
+  localparam string CLOCK_PINS [2] = '{"A_CLK", "A_BIST_CLK"};
+
+  logic [SRAMS-1:0][2:0] sram_enable;
+  logic [SRAMS-1:0][1:0] sram_clock;
+  bit   [SRAMS-1:0][2:0] enable_reported = '0;
+  bit   [SRAMS-1:0][1:0] clock_reported = '0;
+  bit                    sram_window = 1'b0;
+  int                    sram_enable_samples = 0;
+  int                    sram_clock_samples = 0;
+  int                    sram_faults = 0;
+
+  // The macros are reached by their instance names in the flat netlist
+`define VTT_SRAM(index, name) \
+  assign sram_enable[index] = {dut.name .A_BIST_MEN, dut.name .A_BIST_EN, dut.name .A_MEN}; \
+  assign sram_clock[index] = {dut.name .A_BIST_CLK, dut.name .A_CLK};
+  `VTT_SRAM(0, \g_lane[0].u_lane.g_bank[0].u_sram.u_mem )
+  `VTT_SRAM(1, \g_lane[0].u_lane.g_bank[1].u_sram.u_mem )
+  `VTT_SRAM(2, \g_lane[0].u_lane.g_bank[2].u_sram.u_mem )
+  `VTT_SRAM(3, \g_lane[0].u_lane.g_bank[3].u_sram.u_mem )
+  `VTT_SRAM(4, \g_lane[0].u_lane.u_template.u_mem )
+  `VTT_SRAM(5, \g_lane[1].u_lane.g_bank[0].u_sram.u_mem )
+  `VTT_SRAM(6, \g_lane[1].u_lane.g_bank[1].u_sram.u_mem )
+  `VTT_SRAM(7, \g_lane[1].u_lane.g_bank[2].u_sram.u_mem )
+  `VTT_SRAM(8, \g_lane[1].u_lane.g_bank[3].u_sram.u_mem )
+  `VTT_SRAM(9, \g_lane[1].u_lane.u_template.u_mem )
+`undef VTT_SRAM
+
+  always @(posedge clk_core or negedge scan_en) begin
+    sram_window <= scan_en;
+  end
+
+  function automatic void sram_fault(int sram, string kind, string pin, logic value, bit first);
+    sram_faults++;
+    if (first) begin
+      $display("BENCH FAIL SRAM %s in shift at %0.3f ns: %s %s is %b", kind, $realtime, SRAM_NAMES[sram], pin, value);
+    end
+  endfunction
+
+  function automatic void sram_check(int sram);
+    for (int pin = 0; pin < 3; pin++) begin
+      if (sram_enable[sram][pin] !== 1'b0) begin
+        sram_fault(sram, "enable", ENABLE_PINS[pin], sram_enable[sram][pin], !enable_reported[sram][pin]);
+        enable_reported[sram][pin] = 1'b1;
+      end
+    end
+    for (int pin = 0; pin < 2; pin++) begin
+      if (sram_clock[sram][pin] !== 1'b0) begin
+        sram_fault(sram, "clock", CLOCK_PINS[pin], sram_clock[sram][pin], !clock_reported[sram][pin]);
+        clock_reported[sram][pin] = 1'b1;
+      end
+    end
+  endfunction
+
+  // Sampled at both clk_core edges, and checked again whenever a pin moves in between
+  always @(clk_core) begin
+    if (sram_window) begin
+      for (int sram = 0; sram < SRAMS; sram++) begin
+        sram_check(sram);
+      end
+      sram_enable_samples += 3 * SRAMS;
+      sram_clock_samples += 2 * SRAMS;
+    end
+  end
+
+  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram_watch
+    always @(sram_enable[sram] or sram_clock[sram]) begin
+      if (sram_window) begin
+        sram_check(sram);
+      end
+    end
+  end
+
   // CHAINS
   // One word a chain from the hand-off file: the group in bits 31:28, the length below
   logic [31:0] chain_word [CHAINS];
@@ -201,6 +292,13 @@
       $display("BENCH FAIL functional inputs changed %0d times in %0d edges", input_changes, edges);
       errors++;
     end
+    $display("SRAMs over %0d shift edges: %0d memories, %0d enable and %0d clock samples, %0d faults", edges,
+             SRAMS, sram_enable_samples, sram_clock_samples, sram_faults);
+    if (sram_enable_samples < 3 * SRAMS * edges || sram_clock_samples < 2 * SRAMS * edges) begin
+      $display("BENCH FAIL SRAM pins sampled less than once a shift edge");
+      errors++;
+    end
+    errors += sram_faults;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
