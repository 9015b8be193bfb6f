--- a/tb/vtt_tb.sv
+++ b/tb/vtt_tb.sv
@@ -92,12 +92,13 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int ST_BUSY = 0;
   localparam int ST_TPL_VALID = 1;
+  localparam logic [31:0] ID_VALUE = 32'h5654_0002;   // release 1.1
 
   typedef logic [10:0][31:0] record_t;
 
   // RUN SETTINGS
   string test_name = "workload";
-  string case_dir = "tests/cases";
+  string case_dir = "build/eco1/src/tests/cases";
   string case_option = "";
   int    seed = 1;
   real   period_ns = 8.333;
@@ -290,7 +291,7 @@
 
   function automatic logic [31:0] reg_reset_value(logic [9:0] addr);
     case (addr)
-      ADDR_ID: return BLOCK_ID;
+      ADDR_ID: return ID_VALUE;
       ADDR_ITER_LIMIT: return 32'h0008_0808;
       ADDR_THRESH_A: return 32'h0000_8000;
       ADDR_THRESH_T: return 32'h0000_4000;
@@ -940,6 +941,10 @@
 
   longint reference_latency = 0;
 
+  // ABORT AIMING
+  longint abort_lead = -1;       // cycles from the cfg sample point of the issue to the cycle the core sees it
+  longint cfg_edge_cycle = -1;   // a clk_core cycle that begins on a clk_cfg edge
+
   // PHASE COUNTS
   int packet_end_phases [2] = '{0, 0};    // bad packets ending on an odd clk_core edge, on a clk_cfg edge
   int record_end_phases [2] = '{0, 0};
@@ -1149,7 +1154,7 @@
       logic [31:0] expected;
       reg_read(addr, data, label);
       if (!reg_mapped(addr)) expected = 32'h0;
-      else if (addr == ADDR_ID) expected = BLOCK_ID;
+      else if (addr == ADDR_ID) expected = ID_VALUE;
       else if (addr == ADDR_CTRL) expected = 32'h0;
       else expected = shadow[addr[9:2]];
       check(data === expected, $sformatf("%s: register %h reads %h, expected %h", label, addr, data, expected));
@@ -1519,7 +1524,7 @@
         capture_read(1'b0, 2, ADDR_ID, data, offset);
         check(offset == 1, $sformatf("capture: read waiting through a cfg reset taken at cycle %0d, not 1",
                                      offset));
-        check(data === BLOCK_ID, $sformatf("capture: ID reads %h after a cfg reset", data));
+        check(data === ID_VALUE, $sformatf("capture: ID reads %h after a cfg reset", data));
         core_cycles(4);
       end
 
@@ -1771,6 +1776,115 @@
       if (core) template_case = -1;
     endtask
 
+    function automatic int find_case(string name);
+      for (int c = 0; c < case_count; c++) if (case_names[c] == name) return c;
+      fail({"no case named ", name});
+      return -1;
+    endfunction
+
+    // An ABORT when idle, issued at a cfg sample point, gives the lead from the issue to the cycle
+    // in which the core sees the toggle: the handshake edge, reg_write and the toggle flop.
+    task measure_abort_lead(string label);
+      longint issued;
+      axi_jitter = 0;
+      @(cfg_sample);
+      issued = core_cycle;
+      cfg_edge_cycle = issued + 1;
+      command(CMD_ABORT, OKAY, {label, ": ABORT when idle"});
+      abort_lead = aw_taken_cycle + 3 - issued;
+      note($sformatf("%s: ABORT reaches the core %0d cycles after it is issued", label, abort_lead));
+    endtask
+
+    function automatic bit on_cfg_edge(longint cycle);
+      return (cycle - cfg_edge_cycle) % 2 == 0;
+    endfunction
+
+    // ABORT and rst_cfg_n as the record begins. The sequencer takes the record at the edge before
+    // word 0 is offered. The window is moved by a cycle where needed so that this edge is also a
+    // clk_cfg edge, at which an ABORT toggle or a cfg reset can reach the core. From that edge on
+    // the record must be sent whole with its ending bits, and one clk_cfg edge earlier the run ends
+    // in its last update with no record. The cfg reset also puts ITER_LIMIT back to its reset
+    // value at that edge, and word 0 is held until well after the reset.
+    task record_begin_runs(int c, string label);
+      record_t expected;
+      longint  latency;
+      longint  offer;
+      longint  landing;
+      bit      late;
+      bit      by_reset;
+      bit      early;
+      string   what;
+      if (c < 0) return;
+      load_case(c);
+      ensure_template(c);
+      res_ready_percent = 100;
+      measure_abort_lead(label);
+      run_frame(c, 1'b0, {label, ": reference run"});
+      latency = record_offer_cycle - window_end_cycle;
+      late = !on_cfg_edge(record_offer_cycle - 1);
+      for (int step = 0; step < 4; step++) begin
+        by_reset = step >= 2;
+        early = step % 2 == 0;
+        what = {label, by_reset ? ": rst_cfg_n " : ": ABORT ", early ? "a clk_cfg cycle before the record" :
+                "as the record begins"};
+        start_frame(c, 1'b0, expected, what, !late);
+        if (late) begin
+          while (pix_tready !== 1'b1) @(core_sample);
+          push_window(c);
+        end
+        wait_pix_drained(WIN_BEATS * 10, what);
+        offer = pix_last_cycle + latency;
+        check(on_cfg_edge(offer - 1), $sformatf("%s: the record would not begin on a clk_cfg edge", what));
+        landing = early ? offer - 3 : offer - 1;
+        if (!by_reset) begin
+          note($sformatf("%s: ABORT aimed at cycle %0d, word 0 due in cycle %0d", what, landing, offer));
+          if (core_cycle >= landing - abort_lead) begin
+            fail($sformatf("%s: cycle %0d is past the issue point %0d", what, core_cycle, landing - abort_lead));
+            return;
+          end
+          while (core_cycle < landing - abort_lead) @(core_sample);
+          command(CMD_ABORT, OKAY, {what, ": ABORT"});
+          check(aw_taken_cycle + 3 == landing, $sformatf("%s: ABORT reached the core in cycle %0d, aimed at %0d",
+                                                       what, aw_taken_cycle + 3, landing));
+        end else begin
+          // The port falls within the cycle before, and the cfg domain takes the reset at the edge
+          res_hold_at = 0;
+          while (core_cycle < landing - 2) @(core_sample);
+          reset_begin(1'b0, 1'b1);
+          note($sformatf("%s: rst_cfg_n fell in cycle %0d, word 0 due in cycle %0d", what,
+                         reset_release_cycle - reset_length, offer));
+          check(reset_release_cycle - reset_length == landing - 1,
+                $sformatf("%s: rst_cfg_n fell in cycle %0d, not %0d", what, reset_release_cycle - reset_length,
+                          landing - 1));
+          reset_end();
+          irq_low_until_done = 1'b0;
+          core_cycles(30);
+          res_hold_at = -1;
+        end
+        if (early) begin
+          wait_idle(what);
+          core_cycles(100);
+          expect_no_record(what);
+          irq_low_until_done = 1'b0;
+          if (by_reset) expect_irq_status(2'b00, {what, ": IRQ_STATUS"});
+        end else begin
+          take_record(expected, what);
+          check(record_offer_cycle == offer, $sformatf("%s: word 0 offered in cycle %0d, not %0d", what,
+                                                       record_offer_cycle, offer));
+          if (by_reset) begin
+            core_cycles(10);
+            expect_irq_status(2'b01, {what, ": DONE after the reset"});
+            reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {what, ": DONE clear"});
+          end else begin
+            check_done(what);
+          end
+        end
+        if (by_reset) reg_check(ADDR_ITER_LIMIT, {what, ": ITER_LIMIT at its reset value"});
+        expect_status(4'b1111, 4'b0010, {what, ": STATUS"});
+      end
+      axi_jitter = 20;
+    endtask
+
     task test_meet();
       record_t expected;
       longint  taken;
@@ -1915,6 +2029,12 @@
       check(irq_now == 1'b0, {label, ": irq after the reset"});
       expect_status(4'b1111, 4'b0010, {label, ": STATUS"});
       run_frame(base, 1'b1, {label, ": next run"});
+
+      // ENDING BITS AS THE RECORD BEGINS
+      // The base case ends on ITER_LIMIT and the other on FEW_SAMPLES, both on a level limit below
+      // the reset value, so bits formed from ITER_LIMIT as the record starts would read wrong.
+      record_begin_runs(base, {"ending bits of ", case_names[base]});
+      record_begin_runs(find_case("drop_used_min_less_l0_last"), "ending bits of drop_used_min_less_l0_last");
     endtask
 
     // The last beat of a bad window packet on a chosen clk_core phase
--- a/tests/unit/vtt_sequencer_tb.sv
+++ b/tests/unit/vtt_sequencer_tb.sv
@@ -211,11 +211,13 @@
 
   // Which state an abort or a cfg reset met
   string abort_state = "";
+  logic  abort_with_record_start = 1'b0;
   logic  cfg_ready_before = 1'b0;
 
   always @(negedge clk) begin
     if (dut.taken[CMD_ABORT] || (cfg_ready_before && !cfg_ready)) begin
       abort_state = dut.state.name();
+      abort_with_record_start = record_start;
     end
     cfg_ready_before = cfg_ready;
   end
@@ -363,6 +365,31 @@
     end
   end
 
+  // An abort or cfg reset that the register side applies at the edge that ends the last update,
+  // so that the core first sees it in the record's first cycle. The cfg reset also puts the
+  // iteration limits back to their reset values. They change at the negative edge after, since
+  // a change at the same edge would race the sequencer's own flops in this bench.
+  logic abort_at_done = 1'b0;
+  logic abort_at_done_by_reset = 1'b0;
+  event record_start_abort;
+
+  initial begin : record_start_injector
+    forever begin
+      @(record_start_abort);
+      if (abort_at_done_by_reset) begin
+        cfg_rst_n = 1'b0;
+        @(negedge clk);
+        iter_limit = 24'h08_08_08;
+        repeat (7) @(negedge clk);
+        cfg_rst_n = 1'b1;
+      end else begin
+        request[CMD_ABORT] = 1'b1;
+        @(cmd_toggle);
+        request = '0;
+      end
+    end
+  end
+
   initial begin : update_model
     forever begin
       @(negedge clk);
@@ -373,6 +400,11 @@
         end
         wait_cycles(UPDATE_CYCLES - 1);
         if (rst_n) begin
+          if (abort_at_done) begin
+            while (!cfg_phase) @(negedge clk);
+            abort_at_done = 1'b0;
+            ->record_start_abort;
+          end
           update_done = 1'b1;
           if (update_outcomes.size() != 0) begin
             update_converged = update_outcomes.pop_front();
@@ -519,6 +551,7 @@
   // RUNS
   int record_number = 0;
   int early_ends = 0;
+  int endings [4] = '{0, 0, 0, 0};   // converged, few samples, limit, no iteration
 
   // Test outcomes and drops for the next run's first iterations, in order
   logic  test_script [$];
@@ -540,6 +573,8 @@
     drop_t       kind;
     logic [7:0]  count [3];
     logic        converged;
+    logic        few_samples;
+    logic        limit_reached;
     logic        decision;
     logic        ended;
     int          used;
@@ -560,6 +595,8 @@
     expected.push_back("pose_load");
     // An iteration that passes the test with too few samples used ends the run
     converged = 1'b0;
+    few_samples = 1'b0;
+    limit_reached = 1'b0;
     ended = 1'b0;
     expected_dropped = 0;
     for (int l = 2; l >= 0; l--) begin
@@ -581,6 +618,8 @@
         count[l]++;
         expected_dropped += sum_dropped(dropped);
         converged = decision && used >= min_used(l);
+        few_samples = decision && !converged;
+        limit_reached = !decision && count[l] == limits[l];
         if (decision && !converged) begin
           ended = 1'b1;
           early_ends++;
@@ -614,7 +653,7 @@
 
     expected_status = {8'($signed(next_ncc_valid ? next_ncc_dy : 5'sd0)),
                        8'($signed(next_ncc_valid ? next_ncc_dx : 5'sd0)),
-                       8'(record_number), 6'd0, next_ncc_valid, converged};
+                       8'(record_number), 4'd0, limit_reached, few_samples, next_ncc_valid, converged};
     expected_iterations = {8'd0, count[0], count[1], count[2]};
     if (captured_status !== expected_status) begin
       fail($sformatf("%s: record word 0 %h expected %h", what, captured_status, expected_status));
@@ -622,6 +661,10 @@
     if (captured_iterations !== expected_iterations) begin
       fail($sformatf("%s: record word 1 %h expected %h", what, captured_iterations, expected_iterations));
     end
+    if (converged) endings[0]++;
+    else if (few_samples) endings[1]++;
+    else if (limit_reached) endings[2]++;
+    else endings[3]++;
     if (captured_dropped !== 32'(dropped_sum)) begin
       fail($sformatf("%s: record word 10 %0d expected %0d", what, captured_dropped, dropped_sum));
     end
@@ -638,11 +681,19 @@
   task automatic aborted_run(string state_name, logic by_reset);
     string what;
     string expected [$];
+    string landed;
     logic  record_expected;
+    logic  at_record_start;
+    logic [3:0] expected_ending;
     int    records_before;
 
     what = {by_reset ? string'("cfg reset") : string'("abort"), " in ", state_name};
+    at_record_start = state_name == "RECORD_START" || state_name == "RECORD_START_FEW";
     iter_limit = state_name == "LEVEL" ? 24'h03_00_00 : 24'h02_02_02;
+    if (at_record_start) begin
+      iter_limit = '0;
+      iter_limit[0] = 8'd1;
+    end
     ncc_delay = 40;
     lane_delay_min = 25;
     pyramid_cycles = state_name == "WINDOW_TAKEN" ? 40 : 3;
@@ -650,6 +701,15 @@
     update_outcomes.delete();
     lane_plans.delete();
     for (int i = 0; i < 8; i++) update_outcomes.push_back(1'b0);
+    // Ending bits as in word 0: every test fails, so the run ends on the limit, but for the one
+    // level-0 iteration of RECORD_START_FEW, which passes the test with every sample dropped
+    expected_ending = 4'b1000;
+    if (state_name == "RECORD_START_FEW") begin
+      update_outcomes.delete();
+      update_outcomes.push_back(1'b1);
+      lane_plans.push_back(pick_dropped(DROP_ALL, 0));
+      expected_ending = 4'b0100;
+    end
     records_before = records_sent;
     record_expected = 1'b0;
     abort_state = "";
@@ -706,6 +766,14 @@
           expected.push_back("lk_start 2");
           expected.push_back("update_start");
         end
+        "RECORD_START", "RECORD_START_FEW": begin
+          abort_at_done = 1'b1;
+          abort_at_done_by_reset = by_reset;
+          packet(PIX_WINDOW, 1'b1);
+          wait_event("record_start");
+          record_expected = 1'b1;
+          expected = events;
+        end
         default: begin
           packet(PIX_WINDOW, 1'b1);
           wait_event("record_start");
@@ -717,9 +785,15 @@
     end
 
     repeat (3) @(negedge clk);
-    if (abort_state != (state_name == "WINDOW_TAKEN" ? string'("WINDOW") : state_name)) begin
+    if (state_name == "WINDOW_TAKEN") landed = "WINDOW";
+    else if (at_record_start) landed = "RECORD";
+    else landed = state_name;
+    if (abort_state != landed) begin
       fail($sformatf("%s: landed in %s", what, abort_state));
     end
+    if (at_record_start && !abort_with_record_start) begin
+      fail($sformatf("%s: landed after the record's first cycle", what));
+    end
 
     wait_for_idle(what);
     if (by_reset) begin
@@ -729,6 +803,9 @@
     expect_events(expected, what);
     if (record_expected) begin
       if (records_sent != records_before + 1) fail($sformatf("%s: record not finished", what));
+      if ({captured_status[3:2], captured_status[0]} !== {expected_ending[3:2], expected_ending[0]}) begin
+        fail($sformatf("%s: record word 0 %h, ending bits expected %b", what, captured_status, expected_ending));
+      end
       record_number++;
     end else if (records_sent != records_before) begin
       fail($sformatf("%s: a record was sent", what));
@@ -791,7 +868,7 @@
   endtask
 
   initial begin
-    string states [8];
+    string states [10];
     logic [2:0][7:0] limits;
 
     // POWER-UP
@@ -866,6 +943,26 @@
       tracking_run(limits, 0, $sformatf("one fewer on the last iteration of level %0d", l));
     end
 
+    // ENDING BITS
+    // The last iteration that a level's limit allows, with the levels below it skipped, and each
+    // ending followed by a run without iterations, which must clear it
+    for (int l = 2; l >= 0; l--) begin
+      limits = '0;
+      limits[l] = 8'd2;
+      script(1'b0, DROP_NONE);
+      script(1'b1, DROP_NONE);
+      tracking_run(limits, 0, $sformatf("converged on the limit of level %0d", l));
+      tracking_run(24'h00_00_00, 0, "no level after converging on the limit");
+      script(1'b0, DROP_NONE);
+      script(1'b0, DROP_RANDOM);
+      tracking_run(limits, 0, $sformatf("test failed on the limit of level %0d", l));
+      tracking_run(24'h00_00_00, 0, "no level after the limit");
+      script(1'b0, DROP_NONE);
+      script(1'b1, DROP_BELOW_MIN);
+      tracking_run(limits, 0, $sformatf("too few samples on the limit of level %0d", l));
+      tracking_run(24'h00_00_00, 0, "no level after too few samples");
+    end
+
     // COMMANDS WHILE BUSY
     inject_in_window = 1'b1;
     tracking_run(24'h02_02_02, 1, "START while a window loads", 0);
@@ -878,7 +975,8 @@
     command(CMD_ABORT);
     wait_taken();
     check_quiet("abort while idle");
-    states = '{"TEMPLATE", "WINDOW", "WINDOW_TAKEN", "SEARCH", "LEVEL", "TRACK", "UPDATE", "RECORD"};
+    states = '{"TEMPLATE", "WINDOW", "WINDOW_TAKEN", "SEARCH", "LEVEL", "TRACK", "UPDATE", "RECORD", "RECORD_START",
+               "RECORD_START_FEW"};
     for (int by_reset = 0; by_reset < 2; by_reset++) begin
       foreach (states[i]) begin
         aborted_run(states[i], 1'(by_reset));
@@ -913,8 +1011,10 @@
     record_number = 0;
 
     // CORE RESET DURING A RUN
+    // The level-2 iterations fail the test, so that the run reaches level 1
     load_template(1'b1);
     iter_limit = 24'h04_04_04;
+    repeat (4) update_outcomes.push_back(1'b0);
     command(CMD_START);
     wait_taken();
     packet(PIX_WINDOW, 1'b1);
@@ -952,10 +1052,14 @@
     load_template(1'b1);
     tracking_run(24'h00_01_00, 0, "first run after the resets");
 
+    foreach (endings[i]) begin
+      if (endings[i] == 0) fail($sformatf("no run ended with ending %0d", i));
+    end
     if (errors != 0) begin
       $fatal(1, "FAIL %0d errors", errors);
     end
-    $display("PASS %0d records, %0d ended on too few samples", records_sent, early_ends);
+    $display("PASS %0d records, %0d ended on too few samples, endings %0d %0d %0d %0d (converged, few, limit, none)",
+             records_sent, early_ends, endings[0], endings[1], endings[2], endings[3]);
     $finish;
   end
 
