--- a/tb/vtt_tb.sv
+++ b/tb/vtt_tb.sv
@@ -92,13 +92,13 @@
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int ST_BUSY = 0;
   localparam int ST_TPL_VALID = 1;
-  localparam logic [31:0] ID_VALUE = 32'h5654_0002;   // release 1.1
+  localparam logic [31:0] ID_VALUE = 32'h5654_0003;   // release 1.2
 
   typedef logic [10:0][31:0] record_t;
 
   // RUN SETTINGS
   string test_name = "workload";
-  string case_dir = "build/eco1/src/tests/cases";
+  string case_dir = "build/eco2/src/tests/cases";
   string case_option = "";
   int    seed = 1;
   real   period_ns = 8.333;
@@ -282,8 +282,8 @@
     case (addr)
       ADDR_CTRL: return 32'h0;
       ADDR_STATUS: return 32'hF;
-      ADDR_IRQ_STATUS: return 32'h3;
-      ADDR_IRQ_ENABLE: return 32'h3;
+      ADDR_IRQ_STATUS: return 32'h7;
+      ADDR_IRQ_ENABLE: return 32'h7;
       ADDR_ITER_LIMIT: return 32'h00FF_FFFF;
       default: return 32'hFFFF_FFFF;
     endcase
@@ -366,6 +366,25 @@
     end
   end
 
+  // IRQ MODEL
+  // NOT_CONVERGED and IRQ_ENABLE as the register file holds them after each clk_cfg edge. The
+  // DONE edge is the first clk_cfg edge that sees the event flop set by the edge that takes word
+  // 10: with skew that edge itself if it is a clk_cfg edge, without skew the next clk_cfg edge.
+  bit         not_converged = 1'b0;
+  logic [2:0] irq_enable_now = '0;
+  bit         not_converged_set = 1'b0;
+  longint     not_converged_set_after = 0;    // the DONE edge is the first clk_cfg edge after this one
+  bit         not_converged_clear = 1'b0;
+  longint     not_converged_clear_after = 0;  // handshake edge of the W1C
+  bit         enable_pending = 1'b0;
+  logic [2:0] enable_written = '0;
+  longint     enable_after = 0;
+  int         cfg_reset_edges = 0;            // clk_cfg edges the register file still spends in reset
+  bit         cfg_reset_before = 1'b0;        // rst_cfg_n low at the last sample, so at this cycle's edge
+  bit         not_converged_read = 1'b0;      // as the last read of IRQ_STATUS returns it
+  bit         record_converged = 1'b0;        // word 0 bit 0 of the last record ended by res_tlast
+  longint     done_edge = -1;                 // and its DONE edge
+
   // RESULT SINK
   record_t rec_queue_words [$];
   int      rec_queue_index [$];
@@ -424,6 +443,15 @@
               rec_offered = 1'b0;
               irq_low_until_done = 1'b0;
               last_word_on_cfg = !edge_is_cfg;
+              if (res_tlast === 1'b1) begin
+                record_converged = rec_partial[0][0];
+                if (skew_ps > 0) done_edge = core_cycle + (edge_is_cfg ? 2 : 1);
+                else done_edge = core_cycle + (edge_is_cfg ? 2 : 3);
+                if (!record_converged) begin
+                  not_converged_set = 1'b1;
+                  not_converged_set_after = done_edge - 1;
+                end
+              end
             end
           end else begin
             res_stalled = 1'b1;
@@ -530,6 +558,15 @@
         if (aw_hs && w_hs) begin
           write_open++;
           aw_taken_cycle = core_cycle;
+          if (cfg_awaddr == ADDR_IRQ_STATUS && cfg_wstrb[0] && cfg_wdata[2]) begin
+            not_converged_clear = 1'b1;
+            not_converged_clear_after = core_cycle + 1;
+          end
+          if (cfg_awaddr == ADDR_IRQ_ENABLE && cfg_wstrb[0]) begin
+            enable_pending = 1'b1;
+            enable_written = cfg_wdata[2:0];
+            enable_after = core_cycle + 1;
+          end
         end
         if (ar_hs) begin
           read_open++;
@@ -546,6 +583,64 @@
     end
   end
 
+  // A write acts at the first clk_cfg edge after its handshake, and a set wins over a W1C at the
+  // same edge. The register file leaves a cfg reset at the second clk_cfg edge after the release
+  // (at once in capture, where the synchronizer is bypassed). irq is checked in every cycle.
+  bit irq_wrong = 1'b0;
+  bit irq_was_wrong = 1'b0;
+
+  initial begin : irq_model
+    forever begin
+      @(core_sample);
+      if (!rst_cfg_n || cfg_reset_before) begin
+        not_converged = 1'b0;
+        irq_enable_now = '0;
+        not_converged_set = 1'b0;
+        not_converged_clear = 1'b0;
+        enable_pending = 1'b0;
+        cfg_reset_edges = scan_mode ? 0 : 2;
+      end else if (edge_is_cfg) begin
+        if (cfg_reset_edges > 0) begin
+          cfg_reset_edges--;
+          if (not_converged_set_after < core_cycle) not_converged_set = 1'b0;
+          if (not_converged_clear_after < core_cycle) not_converged_clear = 1'b0;
+          if (enable_after < core_cycle) enable_pending = 1'b0;
+        end else begin
+          if (not_converged_clear && not_converged_clear_after < core_cycle) begin
+            not_converged = 1'b0;
+            not_converged_clear = 1'b0;
+          end
+          if (not_converged_set && not_converged_set_after < core_cycle) begin
+            not_converged = 1'b1;
+            not_converged_set = 1'b0;
+          end
+          if (enable_pending && enable_after < core_cycle) begin
+            irq_enable_now = enable_written;
+            enable_pending = 1'b0;
+          end
+        end
+      end
+      cfg_reset_before = !rst_cfg_n;
+      if (core_cycle == ar_taken_cycle + 1) not_converged_read = not_converged;
+
+      // IRQ CHECK
+      // A mismatch is reported when it begins
+      irq_was_wrong = irq_wrong;
+      irq_wrong = 1'b0;
+      if (monitors_on && rst_cfg_n) begin
+        if (not_converged && irq_enable_now[2] && irq !== 1'b1) begin
+          irq_wrong = 1'b1;
+          if (!irq_was_wrong) fail("irq is low while NOT_CONVERGED is set and enabled");
+        end else if (irq_enable_now[1:0] == 2'b00 && irq !== (not_converged && irq_enable_now[2])) begin
+          irq_wrong = 1'b1;
+          if (!irq_was_wrong)
+            fail($sformatf("irq is %b with DONE and PKT_ERR masked, NOT_CONVERGED %b and its enable %b", irq,
+                           not_converged, irq_enable_now[2]));
+        end
+      end
+    end
+  end
+
   // AXI4-LITE MASTER
   int axi_jitter = 0;             // percent of transactions with random channel delays
   int next_aw_delay = 0;
@@ -950,11 +1045,15 @@
   int record_end_phases [2] = '{0, 0};
   int w1c_outcomes [2] = '{0, 0};         // DONE cleared, DONE kept
 
+  logic [2:0] frame_irq_enable = 3'b001;   // IRQ_ENABLE of each run started
+
   // BENCH TASKS
   // The tasks sit in a class because Verilator inlines module tasks at every call, which made
   // a 230,000-line function and a 19-minute build. Class methods are compiled once.
   class Bench;
 
+    int done_checks = 0;
+
     task core_cycles(int count);
       repeat (count) @(core_sample);
     endtask
@@ -1195,15 +1294,35 @@
       reg_write(ADDR_CTRL, 32'h1 << bit_index, expect_resp, label);
     endtask
 
-    task irq_setup(logic [1:0] enable);
-      reg_write(ADDR_IRQ_STATUS, 32'h3, OKAY, "IRQ_STATUS clear");
-      reg_write(ADDR_IRQ_ENABLE, {30'h0, enable}, OKAY, "IRQ_ENABLE");
+    task irq_setup(logic [2:0] enable);
+      reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, "IRQ_STATUS clear");
+      reg_write(ADDR_IRQ_ENABLE, {29'h0, enable}, OKAY, "IRQ_ENABLE");
     endtask
 
+    // DONE and PKT_ERR as given, NOT_CONVERGED as the model holds it at the read
     task expect_irq_status(logic [1:0] value, string label);
       logic [31:0] data;
       reg_read(ADDR_IRQ_STATUS, data, label);
-      check(data === {30'h0, value}, $sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data, value));
+      check(data === {29'h0, not_converged_read, value}, $sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data,
+                                                             {not_converged_read, value}));
+    endtask
+
+    // All three bits as given, which the model must hold too
+    task expect_irq_bits(logic [2:0] value, string label);
+      logic [31:0] data;
+      reg_read(ADDR_IRQ_STATUS, data, label);
+      check(data === {29'h0, value}, $sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data, value));
+      check(not_converged_read == value[2], $sformatf("%s: the bench's model holds NOT_CONVERGED at %b", label, not_converged_read));
+    endtask
+
+    task hold_irq(bit level, int cycles, string label);
+      for (int i = 0; i < cycles; i++) begin
+        @(core_sample);
+        if (irq_now != level) begin
+          fail($sformatf("%s: irq changed to %b", label, irq_now));
+          return;
+        end
+      end
     endtask
 
     task wait_irq(bit level, int cycles, string label);
@@ -1274,7 +1393,7 @@
     task start_frame(int c, bit ncc_only, output record_t expected, input string label,
                      input bit push = 1'b1);
       write_config(c, ncc_only, label);
-      irq_setup(2'b01);
+      irq_setup(frame_irq_enable);
       expected = case_record(c, ncc_only);
       pix_low_check = 1'b0;
       irq_low_until_done = 1'b1;
@@ -1310,13 +1429,37 @@
                                                 label, w, got[w], expected[w], record_offer_time));
     endtask
 
-    // After a record with only DONE enabled: irq, IRQ_STATUS, W1C, STATUS
+    // After a record: irq at the DONE edge when DONE is enabled, or NOT_CONVERGED is enabled and
+    // set, IRQ_STATUS, a W1C of each bit, STATUS. Every second record that did not converge has
+    // NOT_CONVERGED cleared first, with DONE kept.
     task check_done(string label);
-      wait_irq(1'b1, 40, {label, ": DONE interrupt"});
-      check(irq_rise_cycle > record_last_cycle, {label, ": irq rose before the last record word was taken"});
+      logic [2:0] enable;
+      bit         not_converged_record;
+      enable = shadow[ADDR_IRQ_ENABLE[9:2]][2:0];
+      not_converged_record = !record_converged;
+      if (enable[0] || (enable[2] && not_converged_record)) begin
+        wait_irq(1'b1, 40, {label, ": DONE interrupt"});
+        check(irq_rise_cycle == done_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
+                                                     label, irq_rise_cycle, done_edge));
+      end else begin
+        while (core_cycle < done_edge + 8) @(core_sample);
+        check(!irq_now && irq_rise_cycle <= record_last_cycle,
+              $sformatf("%s: irq rose after the record with IRQ_ENABLE %b", label, enable));
+      end
       expect_irq_status(2'b01, {label, ": DONE"});
+      done_checks++;
+      if (not_converged_record && done_checks % 2 == 0) begin
+        reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, {label, ": NOT_CONVERGED clear"});
+        expect_irq_status(2'b01, {label, ": DONE kept"});
+        check(irq_now == enable[0], $sformatf("%s: irq %b on DONE alone", label, irq_now));
+      end
       reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {label, ": DONE clear"});
       expect_irq_status(2'b00, {label, ": DONE cleared"});
+      if (not_converged_record && done_checks % 2 == 1) begin
+        check(irq_now == enable[2], $sformatf("%s: irq %b on NOT_CONVERGED alone", label, irq_now));
+        reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, {label, ": NOT_CONVERGED clear"});
+        expect_irq_status(2'b00, {label, ": NOT_CONVERGED cleared"});
+      end
       wait_irq(1'b0, 16, {label, ": irq after clear"});
       expect_status(4'b1111, 4'b0010, {label, ": STATUS after the record"});
     endtask
@@ -1748,6 +1891,7 @@
         order[j] = t;
       end
       for (int i = 0; i < 7; i++) reset_scenario(base, kinds[order[i]], order[i]);
+      not_converged_resets();
     endtask
 
     // A reset never creates a command: a template load and a start, then one domain alone
@@ -1885,6 +2029,230 @@
       axi_jitter = 20;
     endtask
 
+    // NOT_CONVERGED
+    // The DONE edge of a record whose word 10 is released at the sample of cycle 'release_at': the
+    // word is taken at the edge after the next sample.
+    function automatic longint planned_done_edge(longint release_at);
+      longint first;
+      first = release_at + (skew_ps > 0 ? 2 : 3);
+      return on_cfg_edge(first) ? first : first + 1;
+    endfunction
+
+    // Runs a frame up to word 10, then releases it and makes a write that acts 'offset' cycles
+    // after the DONE edge. Needs the lead from measure_abort_lead.
+    task done_edge_write(int c, bit ncc_only, logic [9:0] addr, logic [31:0] data, int offset, bit packet_next,
+                         string label, output record_t expected, output longint event_edge);
+      longint release_at;
+      longint target;
+      res_ready_percent = 100;
+      start_frame(c, ncc_only, expected, label);
+      wait_pix_drained(WIN_BEATS * 10, label);
+      window_end_cycle = pix_last_cycle;
+      core_cycles(4);
+      pix_low_check = !packet_next;
+      hold_record_at(RECORD_WORDS - 1, label);
+      core_cycles(4);
+      release_at = core_cycle + 16;
+      event_edge = planned_done_edge(release_at);
+      target = event_edge + offset;
+      fork
+        begin
+          while (core_cycle < release_at) @(core_sample);
+          res_hold_at = -1;
+        end
+        begin
+          while (core_cycle < target - abort_lead) @(core_sample);
+          reg_write(addr, data, OKAY, {label, ": write"});
+        end
+      join
+      take_record(expected, label);
+      while (core_cycle <= event_edge + 2) @(core_sample);
+      check(done_edge == event_edge, $sformatf("%s: DONE edge in cycle %0d, planned for %0d", label, done_edge,
+                                               event_edge));
+      check(aw_taken_cycle + 3 == target, $sformatf("%s: the write acted in cycle %0d, aimed at %0d", label,
+                                                    aw_taken_cycle + 3, target));
+    endtask
+
+    // One case of each ending, with NOT_CONVERGED masked and then enabled alone. It must be read
+    // with DONE after every ending but CONVERGED, and irq must show it at the DONE edge.
+    task not_converged_endings();
+      string      names [4] = '{"track_normal", "saturate_pose", "limit_level1_last", "limit_all_zero"};
+      logic [3:0] endings [4] = '{4'b0001, 4'b0100, 4'b1000, 4'b0000};   // word 0 under mask 4'b1101
+      logic [2:0] enable;
+      record_t    expected;
+      bit         set;
+      int         c;
+      string      label;
+      foreach (names[i]) begin
+        c = find_case(names[i]);
+        if (c < 0) continue;
+        load_case(c);
+        check((case_expected_word(c, 0)[3:0] & 4'b1101) == endings[i],
+              $sformatf("case %s: word 0 %h, not the ending %b", names[i], case_expected_word(c, 0), endings[i]));
+        set = !endings[i][0];
+        ensure_template(c);
+        for (int k = 0; k < 2; k++) begin
+          enable = k == 0 ? 3'b001 : 3'b100;
+          label = $sformatf("NOT_CONVERGED after %s, IRQ_ENABLE %b", names[i], enable);
+          frame_irq_enable = enable;
+          start_frame(c, 1'b0, expected, label);
+          wait_pix_drained(WIN_BEATS * 10 + 4000, label);
+          window_end_cycle = pix_last_cycle;
+          core_cycles(4);
+          pix_low_check = 1'b1;
+          take_record(expected, label);
+          if (enable[0] || set) begin
+            wait_irq(1'b1, 40, {label, ": interrupt"});
+            check(irq_rise_cycle == done_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
+                                                         label, irq_rise_cycle, done_edge));
+          end else begin
+            while (core_cycle < done_edge + 16) @(core_sample);
+            check(irq_rise_cycle <= record_last_cycle, {label, ": irq rose after a converged run"});
+          end
+          expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS"});
+          reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {label, ": DONE clear"});
+          expect_irq_bits({set, 2'b00}, {label, ": DONE cleared"});
+          check(irq_now == (set && enable[2]), $sformatf("%s: irq %b after DONE is cleared", label, irq_now));
+          hold_irq(set && enable[2], 40, {label, ": NOT_CONVERGED alone"});
+          reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, {label, ": NOT_CONVERGED clear"});
+          expect_irq_bits(3'b000, {label, ": NOT_CONVERGED cleared"});
+          wait_irq(1'b0, 16, {label, ": irq after clear"});
+        end
+      end
+      frame_irq_enable = 3'b001;
+    endtask
+
+    // A W1C of NOT_CONVERGED that acts a clk_cfg cycle before the DONE edge, at it, together with
+    // DONE at it, and a clk_cfg cycle after it, without skew and with. The set wins at the same
+    // edge, as DONE's does.
+    task not_converged_w1c_edge();
+      int          offsets [4] = '{-2, 0, 0, 2};
+      logic [31:0] clears [4] = '{32'h4, 32'h4, 32'h5, 32'h4};
+      logic [2:0]  results [4] = '{3'b101, 3'b101, 3'b101, 3'b001};
+      record_t     expected;
+      longint      event_edge;
+      string       label;
+      ensure_template(base);
+      measure_abort_lead("NOT_CONVERGED and W1C");
+      frame_irq_enable = 3'b100;
+      for (int step = 0; step < 8; step++) begin
+        int k;
+        k = step % 4;
+        if (k == 0) begin
+          @(core_sample);
+          skew_ps = step == 0 ? 0 : random_range(1, 500);
+        end
+        label = $sformatf("skew %0d ps, NOT_CONVERGED and a W1C of %h acting %0d cycles from the DONE edge", skew_ps,
+                          clears[k], offsets[k]);
+        done_edge_write(base, 1'b1, ADDR_IRQ_STATUS, clears[k], offsets[k], 1'b0, label, expected, event_edge);
+        check(irq_rise_cycle == event_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
+                                                      label, irq_rise_cycle, event_edge));
+        expect_irq_bits(results[k], {label, ": IRQ_STATUS"});
+        check(irq_now == results[k][2], $sformatf("%s: irq %b", label, irq_now));
+        reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, {label, ": clear"});
+        wait_irq(1'b0, 16, {label, ": irq after clear"});
+      end
+      frame_irq_enable = 3'b001;
+      axi_jitter = 20;
+    endtask
+
+    // START, TPL_LOAD and ABORT acting at the first clk_cfg edge after the DONE edge, the earliest
+    // a host can follow the interrupt: NOT_CONVERGED keeps the value of the record sent, for a run
+    // that converged and one that ended on the limit. The START runs the same frame again.
+    task not_converged_commands();
+      int      cases [2];
+      int      commands [3] = '{CMD_START, CMD_TPL_LOAD, CMD_ABORT};
+      string   command_names [3] = '{"START", "TPL_LOAD", "ABORT"};
+      record_t expected;
+      longint  event_edge;
+      bit      set;
+      string   label;
+      cases[0] = find_case("track_normal");
+      cases[1] = base;
+      ensure_template(base);
+      measure_abort_lead("commands after the interrupt");
+      frame_irq_enable = 3'b101;
+      foreach (cases[i]) begin
+        if (cases[i] < 0) continue;
+        load_case(cases[i]);
+        set = !case_expected_word(cases[i], 0)[0];
+        for (int k = 0; k < 3; k++) begin
+          label = $sformatf("%s after the interrupt of %s", command_names[k], case_names[cases[i]]);
+          ensure_template(cases[i]);
+          done_edge_write(cases[i], 1'b0, ADDR_CTRL, 32'h1 << commands[k], 2, commands[k] != CMD_ABORT, label, expected,
+                          event_edge);
+          check(irq_rise_cycle == event_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
+                                                        label, irq_rise_cycle, event_edge));
+          expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS"});
+          case (commands[k])
+            CMD_START: begin
+              expect_status(4'b0001, 4'b0001, {label, ": BUSY"});
+              expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS while the next run waits"});
+              reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, {label, ": clear"});
+              wait_irq(1'b0, 16, {label, ": irq after clear"});
+              irq_low_until_done = 1'b1;
+              push_window(cases[i]);
+              finish_frame(expected, {label, ": run of that START"});
+            end
+            CMD_TPL_LOAD: begin
+              push_template(cases[i]);
+              wait_pix_drained(TPL_BEATS * 10, {label, ": template packet"});
+              wait_status(4'b1010, 4'b0010, 50, {label, ": template valid"});
+              expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS after the template"});
+            end
+            default: begin
+              core_cycles(20);
+              expect_status(4'b1111, 4'b0010, {label, ": STATUS"});
+              expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS later"});
+            end
+          endcase
+          reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, {label, ": clear"});
+          wait_irq(1'b0, 16, {label, ": irq after clear"});
+          core_cycles(4);
+          pix_low_check = 1'b1;
+        end
+      end
+      frame_irq_enable = 3'b001;
+      axi_jitter = 20;
+    endtask
+
+    // NOT_CONVERGED and its enable set through rst_core_n alone, which keeps them and irq, then
+    // through rst_cfg_n alone, which clears them
+    task not_converged_resets();
+      record_t expected;
+      string   label;
+      label = "NOT_CONVERGED through rst_core_n";
+      ensure_template(base);
+      frame_irq_enable = 3'b101;
+      start_frame(base, 1'b0, expected, label);
+      wait_pix_drained(WIN_BEATS * 10, label);
+      core_cycles(4);
+      pix_low_check = 1'b1;
+      take_record(expected, label);
+      wait_irq(1'b1, 40, {label, ": interrupt"});
+      reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {label, ": DONE clear"});
+      expect_irq_bits(3'b100, {label, ": before the reset"});
+      check(irq_now, {label, ": irq on NOT_CONVERGED before the reset"});
+      reset_pulse(1'b1, 1'b0);
+      template_case = -1;
+      check(irq_now, {label, ": irq after the reset"});
+      wait_core_ready(label);
+      expect_irq_bits(3'b100, {label, ": after the reset"});
+      reg_check(ADDR_IRQ_ENABLE, {label, ": IRQ_ENABLE kept"});
+      check(irq_now, {label, ": irq later"});
+      label = "NOT_CONVERGED through rst_cfg_n";
+      reset_begin(1'b0, 1'b1);
+      @(core_sample);
+      check(irq === 1'b0, {label, ": irq still high after rst_cfg_n fell"});
+      reset_end();
+      expect_irq_bits(3'b000, {label, ": after the reset"});
+      reg_check(ADDR_IRQ_ENABLE, {label, ": IRQ_ENABLE at its reset value"});
+      check(irq_now == 1'b0, {label, ": irq after the reset"});
+      frame_irq_enable = 3'b001;
+      load_template(base, label);
+      run_frame(base, 1'b0, {label, ": next run"});
+    endtask
+
     task test_meet();
       record_t expected;
       longint  taken;
@@ -2035,6 +2403,8 @@
       // the reset value, so bits formed from ITER_LIMIT as the record starts would read wrong.
       record_begin_runs(base, {"ending bits of ", case_names[base]});
       record_begin_runs(find_case("drop_used_min_less_l0_last"), "ending bits of drop_used_min_less_l0_last");
+
+      not_converged_commands();
     endtask
 
     // The last beat of a bad window packet on a chosen clk_core phase
@@ -2142,9 +2512,13 @@
         wait_irq(1'b0, 16, label);
       end
       check(w1c_outcomes[0] > 0 && w1c_outcomes[1] > 0, "the W1C sweep did not cross the DONE event");
+
+      not_converged_w1c_edge();
     endtask
 
+    // IRQ_ENABLE turns through DONE, NOT_CONVERGED, and both, from case to case
     task run_case_list(string group);
+      logic [2:0] enables [3] = '{3'b001, 3'b100, 3'b101};
       select_cases(group);
       if (selected.size() == 0) fail({"no cases for the run ", group});
       foreach (selected[i]) begin
@@ -2152,8 +2526,10 @@
         pix_gap_percent = random_range(0, 20);
         res_ready_percent = random_range(50, 100);
         axi_jitter = 30;
+        frame_irq_enable = enables[i % 3];
         run_frame(selected[i], 1'b0, case_names[selected[i]]);
       end
+      frame_irq_enable = 3'b001;
     endtask
 
     task test_axil();
@@ -2332,6 +2708,10 @@
       expect_irq_status(2'b01, "W1C without strobe 0");
       reg_write(ADDR_IRQ_STATUS, 32'h0, OKAY, "W1C of zero");
       expect_irq_status(2'b01, "W1C of zero");
+      // The run had no iteration
+      expect_irq_bits(3'b101, "NOT_CONVERGED with DONE");
+      reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, "NOT_CONVERGED W1C without strobe 0", 4'hE);
+      expect_irq_bits(3'b101, "NOT_CONVERGED W1C without strobe 0");
       reg_write(ADDR_IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE PKT_ERR only");
       wait_irq(1'b0, 16, "DONE masked");
       reg_write(ADDR_IRQ_ENABLE, 32'h1, OKAY, "IRQ_ENABLE DONE");
@@ -2339,6 +2719,20 @@
       reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, "W1C");
       expect_irq_status(2'b00, "W1C");
       wait_irq(1'b0, 16, "after W1C");
+      hold_irq(1'b0, 20, "NOT_CONVERGED masked");
+      reg_write(ADDR_IRQ_ENABLE, 32'h4, OKAY, "IRQ_ENABLE NOT_CONVERGED");
+      reg_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE NOT_CONVERGED");
+      wait_irq(1'b1, 16, "NOT_CONVERGED unmasked");
+      reg_write(ADDR_IRQ_STATUS, 32'h3, OKAY, "W1C of DONE and PKT_ERR");
+      expect_irq_bits(3'b100, "W1C of DONE and PKT_ERR");
+      hold_irq(1'b1, 20, "NOT_CONVERGED unmasked");
+      reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, "W1C of NOT_CONVERGED");
+      expect_irq_bits(3'b000, "W1C of NOT_CONVERGED");
+      wait_irq(1'b0, 16, "after W1C of NOT_CONVERGED");
+      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE all");
+      reg_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE all");
+      reg_write(ADDR_IRQ_ENABLE, 32'h0000_0003, OKAY, "IRQ_ENABLE NOT_CONVERGED off");
+      reg_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE NOT_CONVERGED off");
 
       // CTRL WHILE THE CORE IS NOT READY
       reset_begin(1'b1, 1'b0, 80);
@@ -2470,7 +2864,10 @@
       "phases": bench.test_phases();
       "edges": bench.run_case_list("edges");
       "ncc": bench.run_case_list("ncc");
-      "tracking": bench.run_case_list("tracking");
+      "tracking": begin
+        bench.run_case_list("tracking");
+        bench.not_converged_endings();
+      end
       "axil": bench.test_axil();
       "backpressure": bench.test_backpressure();
       "xcheck": bench.test_xcheck();
--- a/tests/unit/vtt_regs_tb.sv
+++ b/tests/unit/vtt_regs_tb.sv
@@ -37,6 +37,7 @@
   logic                   tpl_valid = 1'b0;
   logic                   tpl_wait = 1'b0;
   logic                   done_event = 1'b0;
+  logic                   record_converged = 1'b1;
   logic                   pkt_error_event = 1'b0;
   logic                   irq;
 
@@ -63,6 +64,7 @@
     .tpl_valid       (tpl_valid),
     .tpl_wait        (tpl_wait),
     .done_event      (done_event),
+    .record_converged(record_converged),
     .pkt_error_event (pkt_error_event),
     .irq             (irq)
   );
@@ -220,8 +222,8 @@
   logic [31:0] model [256];
   logic [31:0] stored_bits [256];
   logic        config_word [256];
-  logic [1:0]  model_irq_status = '0;
-  logic [1:0]  model_irq_enable = '0;
+  logic [2:0]  model_irq_status = '0;
+  logic [2:0]  model_irq_enable = '0;
 
   function automatic bit mapped(input int index);
     return index <= 13 || (index >= 64 && index < 64 + 21) || (index >= 96 && index < 96 + 21)
@@ -230,11 +232,11 @@
 
   function automatic logic [31:0] expected_word(input int index);
     case (index)
-      0: return BLOCK_ID;
+      0: return 32'h5654_0003;
       1: return 32'd0;
       2: return {28'd0, tpl_wait, !core_ready, tpl_valid, core_busy};
-      3: return {30'd0, model_irq_status};
-      4: return {30'd0, model_irq_enable};
+      3: return {29'd0, model_irq_status};
+      4: return {29'd0, model_irq_enable};
       default: return mapped(index) ? model[index] : 32'd0;
     endcase
   endfunction
@@ -351,7 +353,7 @@
     // Read-only words ignore writes, CTRL reads 0, offsets inside a word are ignored
     write_expect(ADDR_ID, 32'hffff_ffff, 4'hf, 1'b0, "ID write");
     write_expect(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0, "STATUS write");
-    read_expect(ADDR_ID, BLOCK_ID, 1'b0, "ID");
+    read_expect(ADDR_ID, 32'h5654_0003, 1'b0, "ID");
     read_expect(ADDR_CTRL, 32'd0, 1'b0, "CTRL");
     read_expect(ADDR_THRESH_A + 10'd3, model[6], 1'b0, "offset read");
     write_expect(ADDR_HINV + 10'h80 + 10'd2, 32'h1234_5678, 4'hf, 1'b0, "offset write");
@@ -360,20 +362,20 @@
 
     // IRQ_ENABLE and events in either phase
     write_expect(ADDR_IRQ_ENABLE, 32'hffff_fffd, 4'h1, 1'b0, "IRQ_ENABLE");
-    model_irq_enable = 2'b01;
-    read_expect(ADDR_IRQ_ENABLE, 32'd1, 1'b0, "IRQ_ENABLE read");
+    model_irq_enable = 3'b101;
+    read_expect(ADDR_IRQ_ENABLE, 32'd5, 1'b0, "IRQ_ENABLE read");
     write_expect(ADDR_IRQ_ENABLE, 32'h3, 4'he, 1'b0, "IRQ_ENABLE without byte 0");
-    read_expect(ADDR_IRQ_ENABLE, 32'd1, 1'b0, "IRQ_ENABLE kept");
+    read_expect(ADDR_IRQ_ENABLE, 32'd5, 1'b0, "IRQ_ENABLE kept");
     for (int phase = 0; phase < 2; phase++) begin
       for (int source = 0; source < 2; source++) begin
         pulse(source[0], phase[0]);
         cycles(1);
         model_irq_status[source] = 1'b1;
-        read_expect(ADDR_IRQ_STATUS, {30'd0, model_irq_status}, 1'b0, $sformatf("event %0d phase %0d", source, phase));
+        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0, $sformatf("event %0d phase %0d", source, phase));
         check(irq == (|(model_irq_status & model_irq_enable)), "irq follows status and enable");
         write_expect(ADDR_IRQ_STATUS, 32'd1 << source, 4'h1, 1'b0, "W1C");
         model_irq_status[source] = 1'b0;
-        read_expect(ADDR_IRQ_STATUS, {30'd0, model_irq_status}, 1'b0, "cleared");
+        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0, "cleared");
       end
     end
 
@@ -457,13 +459,116 @@
         end
         model_irq_status = 2'b00;
         model_irq_status[source] = 1'b1;
-        read_expect(ADDR_IRQ_STATUS, {30'd0, model_irq_status}, 1'b0, $sformatf("event against W1C, phase %0d", phase));
+        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0, $sformatf("event against W1C, phase %0d", phase));
         check(irq, "irq after event against W1C");
         write_expect(ADDR_IRQ_STATUS, 32'd3, 4'h1, 1'b0, "W1C");
         model_irq_status = 2'b00;
       end
     end
 
+    // NOT_CONVERGED
+    // Set with DONE by a record that did not converge, in either phase. The converged input turns
+    // over right after the edge that takes the event, as a START would make it, and must not count.
+    write_expect(ADDR_IRQ_STATUS, 32'd7, 4'h1, 1'b0, "W1C of all");
+    model_irq_status = 3'b000;
+    write_expect(ADDR_IRQ_ENABLE, 32'd4, 4'h1, 1'b0, "enable NOT_CONVERGED");
+    model_irq_enable = 3'b100;
+    read_expect(ADDR_IRQ_ENABLE, 32'd4, 1'b0, "IRQ_ENABLE NOT_CONVERGED read back");
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int converged = 0; converged < 2; converged++) begin
+        record_converged = converged[0];
+        fork
+          pulse(1'b0, phase[0]);
+          begin
+            repeat (2) @(posedge clk_cfg);
+            #1;
+            check(irq == !converged[0], $sformatf("irq %b at the edge that takes the DONE event, CONVERGED %0d", irq,
+                                                  converged));
+            record_converged = !converged[0];
+          end
+        join
+        cycles(1);
+        model_irq_status = {!converged[0], 2'b01};
+        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0,
+                    $sformatf("DONE of a record with CONVERGED %0d, phase %0d", converged, phase));
+        check(irq == !converged[0], $sformatf("irq %b on NOT_CONVERGED alone, CONVERGED %0d", irq, converged));
+        write_expect(ADDR_IRQ_STATUS, 32'd4, 4'h1, 1'b0, "W1C of NOT_CONVERGED");
+        model_irq_status[2] = 1'b0;
+        read_expect(ADDR_IRQ_STATUS, 32'd1, 1'b0, "DONE kept by a W1C of NOT_CONVERGED");
+        check(!irq, "irq low with only DONE set and masked");
+        write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE");
+        model_irq_status = 3'b000;
+      end
+    end
+
+    // A PKT_ERR event sets nothing else, whatever the converged input
+    record_converged = 1'b0;
+    pulse(1'b1, 1'b0);
+    cycles(1);
+    read_expect(ADDR_IRQ_STATUS, 32'd2, 1'b0, "PKT_ERR with CONVERGED low");
+    check(!irq, "irq low on PKT_ERR with only NOT_CONVERGED enabled");
+    write_expect(ADDR_IRQ_STATUS, 32'd2, 4'h1, 1'b0, "W1C of PKT_ERR");
+    cycles(4);
+    read_expect(ADDR_IRQ_STATUS, 32'd0, 1'b0, "no event, CONVERGED low");
+
+    // Masked, then unmasked with the bit set, and W1C without byte 0
+    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "enable DONE and PKT_ERR");
+    model_irq_enable = 3'b011;
+    pulse(1'b0, 1'b1);
+    cycles(1);
+    model_irq_status = 3'b101;
+    write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE");
+    model_irq_status = 3'b100;
+    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED kept by a W1C of DONE");
+    check(!irq, "irq low with NOT_CONVERGED masked");
+    write_expect(ADDR_IRQ_STATUS, 32'd4, 4'he, 1'b0, "W1C of NOT_CONVERGED without byte 0");
+    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED kept");
+    write_expect(ADDR_IRQ_ENABLE, 32'hffff_ffff, 4'hf, 1'b0, "enable all");
+    model_irq_enable = 3'b111;
+    read_expect(ADDR_IRQ_ENABLE, 32'd7, 1'b0, "IRQ_ENABLE reads its three bits");
+    check(irq, "irq with NOT_CONVERGED unmasked");
+    write_expect(ADDR_IRQ_STATUS, 32'd4, 4'h1, 1'b0, "W1C of NOT_CONVERGED");
+    model_irq_status = 3'b000;
+    check(!irq, "irq low after the W1C of NOT_CONVERGED");
+
+    // The event wins over a W1C of NOT_CONVERGED in the same cfg cycle, in either phase
+    write_expect(ADDR_IRQ_ENABLE, 32'd4, 4'h1, 1'b0, "enable NOT_CONVERGED");
+    model_irq_enable = 3'b100;
+    record_converged = 1'b0;
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int both = 0; both < 2; both++) begin
+        @(posedge clk_cfg);
+        #1;
+        reg_write = 1'b1;
+        reg_addr = ADDR_IRQ_STATUS;
+        reg_wdata = both ? 32'd5 : 32'd4;
+        reg_wstrb = 4'h1;
+        if (phase == 1) begin
+          @(posedge clk_core);
+          #1;
+        end
+        done_event = 1'b1;
+        @(posedge clk_cfg);
+        #1;
+        reg_write = 1'b0;
+        if (phase == 1) begin
+          @(posedge clk_core);
+          #1;
+        end
+        done_event = 1'b0;
+        model_irq_status = 3'b101;
+        read_expect(ADDR_IRQ_STATUS, 32'd5, 1'b0, $sformatf("DONE event against a W1C of %0d, phase %0d",
+                                                           both ? 5 : 4, phase));
+        check(irq, "irq after the event against the W1C");
+        write_expect(ADDR_IRQ_STATUS, 32'd5, 4'h1, 1'b0, "W1C");
+        model_irq_status = 3'b000;
+        read_expect(ADDR_IRQ_STATUS, 32'd0, 1'b0, "cleared after the event against the W1C");
+      end
+    end
+    record_converged = 1'b1;
+    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "enable DONE and PKT_ERR");
+    model_irq_enable = 3'b011;
+
     // CTRL form
     command(0, 1'b1, "START without a template");
     write_expect(ADDR_CTRL, 32'd2, 4'b1110, 1'b1, "CTRL without byte 0");
@@ -540,6 +645,15 @@
     cycles(2);
     check(aborts_seen == 3 && starts_seen == 3, "both commands reached the core");
 
+    // NOT_CONVERGED set before a core reset, which the register file sees only as the core not ready
+    record_converged = 1'b0;
+    pulse(1'b0, 1'b0);
+    cycles(1);
+    record_converged = 1'b1;
+    write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE before core reset");
+    model_irq_status = 3'b100;
+    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED before core reset");
+
     // Core reset: commands refused until the core is ready, config writes taken
     core_rst_n = 1'b0;
     cycles(2);
@@ -553,6 +667,7 @@
     check_all("core reset");
     core_rst_n = 1'b1;
     cycles(2);
+    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED kept through core reset");
     command(CMD_START, 1'b1, "START without a template after core reset");
     command(CMD_TPL_LOAD, 1'b0, "TPL_LOAD after core reset");
     commands_sent++;
@@ -566,6 +681,7 @@
     pulse(1'b1, 1'b0);
     cycles(1);
     model_irq_status[1] = 1'b1;
+    read_expect(ADDR_IRQ_STATUS, 32'd6, 1'b0, "PKT_ERR and NOT_CONVERGED before cfg reset");
     check(irq, "irq before cfg reset");
     check(cmd_toggle != 3'b000, "toggles set before cfg reset");
     @(posedge clk_cfg);
