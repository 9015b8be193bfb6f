`timescale 1ns/1ps

module vtt_tb;
  import vtt_pkg::*;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [63:0] pix_tdata = '0;
  logic        pix_tlast = 1'b0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [9:0]  cfg_awaddr = '0;
  logic [2:0]  cfg_awprot = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [9:0]  cfg_araddr = '0;
  logic [2:0]  cfg_arprot = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        res_tvalid;
  logic        res_tready = 1'b0;
  logic [31:0] res_tdata;
  logic        res_tlast;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vtt dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awprot  (cfg_awprot),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arprot  (cfg_arprot),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .irq         (irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONSTANTS
  localparam int DRIVE_PS = 1200;         // inputs change this long after the clk_core edge
  localparam int SAMPLE_PS = 250;         // outputs are read this long before the next edge
  localparam int RESET_CYCLES = 8;
  localparam int AXI_TIMEOUT = 3000;      // clk_cfg cycles
  localparam int RECORD_TIMEOUT = 200000; // clk_core cycles
  localparam int MAX_CASES = 128;
  localparam int CASE_WORDS = 2048;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int ST_BUSY = 0;
  localparam int ST_TPL_VALID = 1;
  localparam logic [31:0] ID_VALUE = 32'h5654_0003;   // release 1.2

  typedef logic [10:0][31:0] record_t;

  // RUN SETTINGS
  string test_name = "workload";
  string case_dir = "build/eco2/src/tests/cases";
  string case_option = "";
  int    seed = 1;
  real   period_ns = 8.333;
  int    period_ps = 8333;
  int    func_period_ps = 8333;
  int    skew_ps = 0;
  int    errors = 0;
  int    checks = 0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors == 60) $display("BENCH FAIL (further failures are counted, not printed)");
    if (errors >= 400) begin
      $display("BENCH FAIL %0d failures, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    $display("[%0.1f ns] %s: %0d checks, %0d failures", $realtime, test_name, checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
    $finish;
  endfunction

  // RANDOM
  longint unsigned rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // CLOCKS
  // clk_cfg toggles on every clk_core rising edge, skew_ps later, so it rises on every second edge
  bit     clocks_on = 1'b0;
  bit     cfg_clock_on = 1'b1;
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  bit     edge_is_cfg = 1'b0;
  event   core_drive;
  event   core_sample;
  event   cfg_drive;
  event   cfg_sample;

  initial begin : clock_generator
    int period;
    int skew;
    int high;
    bit cfg_on;
    bit cfg_rise;
    wait (clocks_on);
    forever begin
      period = period_ps;
      skew = skew_ps;
      high = period / 2;
      cfg_on = cfg_clock_on;
      clk_core = 1'b1;
      core_cycle++;
      cfg_rise = cfg_on && !clk_cfg;
      edge_is_cfg = cfg_rise;
      if (cfg_on && skew == 0) clk_cfg = !clk_cfg;
      if (cfg_on && skew > 0) begin
        #(skew / 1000.0);
        clk_cfg = !clk_cfg;
      end
      if (cfg_rise) cfg_cycle++;
      #((DRIVE_PS - ((cfg_on && skew > 0) ? skew : 0)) / 1000.0);
      ->core_drive;
      if (cfg_rise) ->cfg_drive;
      #((high - DRIVE_PS) / 1000.0);
      clk_core = 1'b0;
      #((period - high - SAMPLE_PS) / 1000.0);
      ->core_sample;
      if (cfg_clock_on && !clk_cfg) ->cfg_sample;
      #(SAMPLE_PS / 1000.0);
    end
  end

  // CASE FILES
  logic [63:0] case_mem [0:MAX_CASES-1][0:CASE_WORDS-1];
  logic [63:0] load_buffer [0:CASE_WORDS-1];
  string       case_names [0:MAX_CASES-1];
  bit          case_ready [0:MAX_CASES-1];
  int          case_count = 0;
  int          selected [$];

  function automatic int case_writes(int c);
    return int'(case_mem[c][0][15:0]);
  endfunction

  function automatic int template_base(int c);
    return 1 + case_writes(c);
  endfunction

  function automatic int window_base(int c);
    return template_base(c) + TPL_BEATS;
  endfunction

  function automatic int expected_base(int c);
    return window_base(c) + WIN_BEATS;
  endfunction

  function automatic bit starts_with(string text, string prefix);
    if (text.len() < prefix.len()) return 1'b0;
    return text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // Runs by case name: edges are NCC peaks at the edges and samples off them, tracking is the rest
  function automatic string case_group(string name);
    if (starts_with(name, "workload")) return "workload";
    if (starts_with(name, "ncc_edge") || starts_with(name, "drop")) return "edges";
    if (starts_with(name, "ncc")) return "ncc";
    return "tracking";
  endfunction

  function automatic bit same_template(int a, int b);
    for (int i = 0; i < TPL_BEATS; i++) begin
      if (case_mem[a][template_base(a) + i] !== case_mem[b][template_base(b) + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_window(int a, int b);
    for (int i = 0; i < WIN_BEATS; i++) begin
      if (case_mem[a][window_base(a) + i] !== case_mem[b][window_base(b) + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] case_expected_word(int c, int w);
    return case_mem[c][expected_base(c) + w][31:0];
  endfunction

  // The base case serves the protocol runs: +case=NAME, else the shorter workload case, else the first
  int base = -1;

  // REGISTER MODEL
  logic [31:0] shadow [0:255];

  function automatic bit reg_mapped(logic [9:0] addr);
    int word;
    int offset;
    word = int'(addr[9:2]);
    if (addr[1:0] != 2'b00) return 1'b0;
    if (word <= 13) return 1'b1;
    if (word < 64 || word >= 64 + 96) return 1'b0;
    offset = (word - 64) % 32;
    return offset < 21;
  endfunction

  function automatic bit reg_config(logic [9:0] addr);
    return reg_mapped(addr) && (addr >= ADDR_ITER_LIMIT);
  endfunction

  function automatic logic [31:0] reg_mask(logic [9:0] addr);
    if (!reg_mapped(addr)) return 32'h0;
    case (addr)
      ADDR_CTRL: return 32'h0;
      ADDR_STATUS: return 32'hF;
      ADDR_IRQ_STATUS: return 32'h7;
      ADDR_IRQ_ENABLE: return 32'h7;
      ADDR_ITER_LIMIT: return 32'h00FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [9:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_ITER_LIMIT: return 32'h0008_0808;
      ADDR_THRESH_A: return 32'h0000_8000;
      ADDR_THRESH_T: return 32'h0000_4000;
      ADDR_POSE + 10'd0: return 32'h2000_0000;
      ADDR_POSE + 10'd12: return 32'h2000_0000;
      ADDR_POSE + 10'd16: return 32'h3000_0000;
      ADDR_POSE + 10'd20: return 32'h3000_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int w = 0; w < 256; w++) shadow[w] = reg_reset_value(10'(w * 4));
  endfunction

  function automatic void shadow_write(logic [9:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    if (!(reg_config(addr) || addr == ADDR_IRQ_ENABLE)) return;
    value = shadow[addr[9:2]];
    for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    shadow[addr[9:2]] = value & reg_mask(addr);
  endfunction

  function automatic logic [9:0] hinv_addr(int level, int k);
    return ADDR_HINV + 10'(level * 128 + k * 4);
  endfunction

  // PIXEL SOURCE
  // A FIFO entry is {good end, pix_tlast, pix_tdata}. The good end marks the last beat of a
  // whole packet, after which pix_tready must be low from the next cycle on.
  logic [65:0] pix_fifo [$];
  int     pix_gap_percent = 0;
  bit     pix_flush_request = 1'b0;
  bit     pix_flush_on_core_reset = 1'b1;
  bit     pix_shown = 1'b0;
  bit     pix_low_check = 1'b0;
  longint pix_taken = 0;
  longint pix_last_cycle = 0;
  bit     pix_last_on_cfg = 1'b0;   // last beat taken on a clk_cfg edge
  bit     pix_good_end = 1'b0;

  initial begin : pixel_source
    logic [65:0] beat;
    forever begin
      @(core_sample);
      pix_good_end = 1'b0;
      if (pix_tvalid && pix_tready === 1'b1) begin
        pix_taken++;
        pix_last_cycle = core_cycle;
        pix_last_on_cfg = !edge_is_cfg;
        if (pix_fifo.size() > 0) begin
          beat = pix_fifo.pop_front();
          pix_good_end = beat[65];
        end
        pix_shown = 1'b0;
      end
      @(core_drive);
      if (pix_good_end) pix_low_check = 1'b1;
      if (pix_flush_request) begin
        pix_fifo.delete();
        pix_flush_request = 1'b0;
        pix_shown = 1'b0;
      end
      if (!pix_shown && pix_fifo.size() > 0 && !chance(pix_gap_percent)) pix_shown = 1'b1;
      pix_tvalid = pix_shown;
      if (pix_shown) begin
        {pix_tlast, pix_tdata} = pix_fifo[0][64:0];
      end else begin
        pix_tdata = {random32(), random32()};
        pix_tlast = random32() % 2;
      end
    end
  end

  // IRQ MODEL
  // NOT_CONVERGED and IRQ_ENABLE as the register file holds them after each clk_cfg edge. The
  // DONE edge is the first clk_cfg edge that sees the event flop set by the edge that takes word
  // 10: with skew that edge itself if it is a clk_cfg edge, without skew the next clk_cfg edge.
  bit         not_converged = 1'b0;
  logic [2:0] irq_enable_now = '0;
  bit         not_converged_set = 1'b0;
  longint     not_converged_set_after = 0;    // the DONE edge is the first clk_cfg edge after this one
  bit         not_converged_clear = 1'b0;
  longint     not_converged_clear_after = 0;  // handshake edge of the W1C
  bit         enable_pending = 1'b0;
  logic [2:0] enable_written = '0;
  longint     enable_after = 0;
  int         cfg_reset_edges = 0;            // clk_cfg edges the register file still spends in reset
  bit         cfg_reset_before = 1'b0;        // rst_cfg_n low at the last sample, so at this cycle's edge
  bit         not_converged_read = 1'b0;      // as the last read of IRQ_STATUS returns it
  bit         record_converged = 1'b0;        // word 0 bit 0 of the last record ended by res_tlast
  longint     done_edge = -1;                 // and its DONE edge

  // RESULT SINK
  record_t rec_queue_words [$];
  int      rec_queue_index [$];
  longint  rec_queue_offer [$];
  longint  rec_queue_last [$];
  real     rec_queue_time [$];
  record_t rec_partial = '0;
  int      rec_words = 0;
  bit      rec_offered = 1'b0;
  longint  rec_offer_cycle = 0;
  real     rec_offer_time = 0.0;
  int      records_since_reset = 0;
  int      res_ready_percent = 100;
  int      res_hold_at = -1;       // res_tready stays low while this many words of the record are taken
  bit      res_stalled = 1'b0;
  logic [32:0] res_stall_word = '0;
  bit      monitors_on = 1'b1;
  bit      irq_low_until_done = 1'b0;
  bit      last_word_on_cfg = 1'b0;  // word 10 taken on a clk_cfg edge

  initial begin : result_sink
    forever begin
      @(core_sample);
      if (!monitors_on) begin
        res_stalled = 1'b0;
      end else if (!rst_core_n) begin
        check(res_tvalid === 1'b0, "res_tvalid is not low in core reset");
        res_stalled = 1'b0;
      end else begin
        if (res_stalled) begin
          if (res_tvalid !== 1'b1) fail($sformatf("res_tvalid withdrawn before record word %0d was taken", rec_words));
          else if ({res_tlast, res_tdata} !== res_stall_word)
            fail($sformatf("record word %0d changed while res_tready was low (%h to %h)", rec_words,
                           res_stall_word, {res_tlast, res_tdata}));
        end
        res_stalled = 1'b0;
        if (res_tvalid === 1'b1) begin
          if (!rec_offered) begin
            rec_offered = 1'b1;
            rec_offer_cycle = core_cycle;
            rec_offer_time = $realtime;
          end
          if (res_tready) begin
            rec_partial[rec_words] = res_tdata;
            check(res_tlast === (rec_words == RECORD_WORDS - 1),
                  $sformatf("res_tlast is %b on record word %0d", res_tlast, rec_words));
            rec_words++;
            if (rec_words == RECORD_WORDS || res_tlast === 1'b1) begin
              rec_queue_words.push_back(rec_partial);
              rec_queue_index.push_back(rec_words == RECORD_WORDS ? records_since_reset : -rec_words);
              rec_queue_offer.push_back(rec_offer_cycle);
              rec_queue_last.push_back(core_cycle);
              rec_queue_time.push_back(rec_offer_time);
              records_since_reset++;
              rec_words = 0;
              rec_offered = 1'b0;
              irq_low_until_done = 1'b0;
              last_word_on_cfg = !edge_is_cfg;
              if (res_tlast === 1'b1) begin
                record_converged = rec_partial[0][0];
                if (skew_ps > 0) done_edge = core_cycle + (edge_is_cfg ? 2 : 1);
                else done_edge = core_cycle + (edge_is_cfg ? 2 : 3);
                if (!record_converged) begin
                  not_converged_set = 1'b1;
                  not_converged_set_after = done_edge - 1;
                end
              end
            end
          end else begin
            res_stalled = 1'b1;
            res_stall_word = {res_tlast, res_tdata};
          end
        end
      end
      @(core_drive);
      if (res_hold_at >= 0 && rec_words == res_hold_at) res_tready = 1'b0;
      else res_tready = chance(res_ready_percent);
    end
  end

  // MONITORS
  bit     core_x_check = 1'b0;
  bit     cfg_x_check = 1'b0;
  bit     irq_now = 1'b0;
  longint irq_rise_cycle = -1;
  int     write_open = 0;
  int     read_open = 0;
  longint aw_taken_cycle = -1;
  longint ar_taken_cycle = -1;
  longint aw_shown_cycle = -1;     // clk_cfg cycle in which each request valid rose
  longint w_shown_cycle = -1;
  longint ar_shown_cycle = -1;
  bit     aw_seen = 1'b0;
  bit     w_seen = 1'b0;
  bit     ar_seen = 1'b0;
  bit     b_stalled = 1'b0;
  bit     r_stalled = 1'b0;
  logic [1:0]  b_stall_resp = '0;
  logic [33:0] r_stall_word = '0;

  initial begin : core_monitor
    forever begin
      @(core_sample);
      if (monitors_on) begin
        if (core_x_check) begin
          if ($isunknown({pix_tready, res_tvalid, scan_out}))
            fail($sformatf("unknown control output: pix_tready %b res_tvalid %b scan_out %h",
                           pix_tready, res_tvalid, scan_out));
          if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tdata}))
            fail($sformatf("unknown record word %h last %b", res_tdata, res_tlast));
        end
        if (!rst_core_n) check(pix_tready === 1'b0, "pix_tready is not low in core reset");
        if (!rst_cfg_n) check(irq === 1'b0, "irq is not low in cfg reset");
        if (pix_low_check && pix_tready === 1'b1) fail("pix_tready high while no packet is expected");
        if (irq === 1'b1 && !irq_now) irq_rise_cycle = core_cycle;
        irq_now = irq === 1'b1;
        if (irq_now && irq_low_until_done) begin
          fail("irq rose before the last record word was taken");
          irq_low_until_done = 1'b0;
        end
      end
    end
  end

  initial begin : axi_monitor
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    forever begin
      @(cfg_sample);
      if (!monitors_on) begin
        b_stalled = 1'b0;
        r_stalled = 1'b0;
      end else if (!rst_cfg_n) begin
        check({cfg_awready, cfg_wready, cfg_arready} === 3'b000,
              $sformatf("AXI4-Lite ready outputs %b%b%b are not low in cfg reset", cfg_awready, cfg_wready, cfg_arready));
        check({cfg_bvalid, cfg_rvalid} === 2'b00, "AXI4-Lite response valid in cfg reset");
        write_open = 0;
        read_open = 0;
        b_stalled = 1'b0;
        r_stalled = 1'b0;
      end else begin
        if (cfg_x_check && $isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, irq}))
          fail($sformatf("unknown control output: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                         cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, irq));
        if (cfg_x_check && cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) fail("unknown bresp");
        if (cfg_x_check && cfg_rvalid === 1'b1 && $isunknown({cfg_rresp, cfg_rdata})) fail("unknown read data");
        aw_hs = cfg_awvalid && cfg_awready === 1'b1;
        w_hs = cfg_wvalid && cfg_wready === 1'b1;
        ar_hs = cfg_arvalid && cfg_arready === 1'b1;
        b_hs = cfg_bvalid === 1'b1 && cfg_bready;
        r_hs = cfg_rvalid === 1'b1 && cfg_rready;
        if (b_stalled && (cfg_bvalid !== 1'b1 || cfg_bresp !== b_stall_resp))
          fail("bvalid or bresp changed before the response was taken");
        if (r_stalled && (cfg_rvalid !== 1'b1 || {cfg_rresp, cfg_rdata} !== r_stall_word))
          fail("rvalid, rresp or rdata changed before the response was taken");
        b_stalled = cfg_bvalid === 1'b1 && !cfg_bready;
        r_stalled = cfg_rvalid === 1'b1 && !cfg_rready;
        b_stall_resp = cfg_bresp;
        r_stall_word = {cfg_rresp, cfg_rdata};
        if (aw_hs != w_hs) fail("write address and write data taken in different cycles");
        if ((b_stalled || r_stalled) && (aw_hs || w_hs || ar_hs)) fail("request taken while a response waits");
        if (cfg_bvalid === 1'b1 && write_open == 0) fail("bvalid without a write");
        if (cfg_rvalid === 1'b1 && read_open == 0) fail("rvalid without a read");
        if (cfg_bvalid === 1'b1 && !(cfg_bresp inside {OKAY, SLVERR})) fail($sformatf("bresp %b", cfg_bresp));
        if (cfg_rvalid === 1'b1 && !(cfg_rresp inside {OKAY, SLVERR})) fail($sformatf("rresp %b", cfg_rresp));
        if (b_hs && write_open > 0) write_open--;
        if (r_hs && read_open > 0) read_open--;
        if (aw_hs && w_hs) begin
          write_open++;
          aw_taken_cycle = core_cycle;
          if (cfg_awaddr == ADDR_IRQ_STATUS && cfg_wstrb[0] && cfg_wdata[2]) begin
            not_converged_clear = 1'b1;
            not_converged_clear_after = core_cycle + 1;
          end
          if (cfg_awaddr == ADDR_IRQ_ENABLE && cfg_wstrb[0]) begin
            enable_pending = 1'b1;
            enable_written = cfg_wdata[2:0];
            enable_after = core_cycle + 1;
          end
        end
        if (ar_hs) begin
          read_open++;
          ar_taken_cycle = core_cycle;
        end
        if (cfg_awvalid && !aw_seen) aw_shown_cycle = cfg_cycle;
        if (cfg_wvalid && !w_seen) w_shown_cycle = cfg_cycle;
        if (cfg_arvalid && !ar_seen) ar_shown_cycle = cfg_cycle;
        aw_seen = cfg_awvalid;
        w_seen = cfg_wvalid;
        ar_seen = cfg_arvalid;
        if (write_open + read_open > 1) fail("more than one AXI4-Lite transaction taken at a time");
      end
    end
  end

  // A write acts at the first clk_cfg edge after its handshake, and a set wins over a W1C at the
  // same edge. The register file leaves a cfg reset at the second clk_cfg edge after the release
  // (at once in capture, where the synchronizer is bypassed). irq is checked in every cycle.
  bit irq_wrong = 1'b0;
  bit irq_was_wrong = 1'b0;

  initial begin : irq_model
    forever begin
      @(core_sample);
      if (!rst_cfg_n || cfg_reset_before) begin
        not_converged = 1'b0;
        irq_enable_now = '0;
        not_converged_set = 1'b0;
        not_converged_clear = 1'b0;
        enable_pending = 1'b0;
        cfg_reset_edges = scan_mode ? 0 : 2;
      end else if (edge_is_cfg) begin
        if (cfg_reset_edges > 0) begin
          cfg_reset_edges--;
          if (not_converged_set_after < core_cycle) not_converged_set = 1'b0;
          if (not_converged_clear_after < core_cycle) not_converged_clear = 1'b0;
          if (enable_after < core_cycle) enable_pending = 1'b0;
        end else begin
          if (not_converged_clear && not_converged_clear_after < core_cycle) begin
            not_converged = 1'b0;
            not_converged_clear = 1'b0;
          end
          if (not_converged_set && not_converged_set_after < core_cycle) begin
            not_converged = 1'b1;
            not_converged_set = 1'b0;
          end
          if (enable_pending && enable_after < core_cycle) begin
            irq_enable_now = enable_written;
            enable_pending = 1'b0;
          end
        end
      end
      cfg_reset_before = !rst_cfg_n;
      if (core_cycle == ar_taken_cycle + 1) not_converged_read = not_converged;

      // IRQ CHECK
      // A mismatch is reported when it begins
      irq_was_wrong = irq_wrong;
      irq_wrong = 1'b0;
      if (monitors_on && rst_cfg_n) begin
        if (not_converged && irq_enable_now[2] && irq !== 1'b1) begin
          irq_wrong = 1'b1;
          if (!irq_was_wrong) fail("irq is low while NOT_CONVERGED is set and enabled");
        end else if (irq_enable_now[1:0] == 2'b00 && irq !== (not_converged && irq_enable_now[2])) begin
          irq_wrong = 1'b1;
          if (!irq_was_wrong)
            fail($sformatf("irq is %b with DONE and PKT_ERR masked, NOT_CONVERGED %b and its enable %b", irq,
                           not_converged, irq_enable_now[2]));
        end
      end
    end
  end

  // AXI4-LITE MASTER
  int axi_jitter = 0;             // percent of transactions with random channel delays
  int next_aw_delay = 0;
  int next_w_delay = 0;
  int next_b_delay = 0;
  int next_ar_delay = 0;
  int next_r_delay = 0;

  // The AXI4-Lite channels and the reset ports are driven from module processes. Verilator
  // misses combinational updates from signals written inside a fork of a class method.
  // Each direction has an issuer for the request channels and a collector for responses,
  // so a new request can be presented while an earlier response is held.
  localparam int SLOTS = 16;

  bit          write_pending = 1'b0;
  logic [9:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strb = '0;
  int          write_aw_delay = 0;
  int          write_w_delay = 0;
  int          write_b_delay = 0;
  int          write_ticket = 0;
  int          write_issued = 0;
  int          b_waiting [$];
  int          b_delays [$];
  logic [1:0]  write_resp [0:SLOTS-1];
  bit          write_lost [0:SLOTS-1];
  bit          write_finished [0:SLOTS-1];

  bit          read_pending = 1'b0;
  logic [9:0]  read_addr = '0;
  int          read_ar_delay = 0;
  int          read_r_delay = 0;
  int          read_ticket = 0;
  int          read_issued = 0;
  int          r_waiting [$];
  int          r_delays [$];
  logic [31:0] read_data [0:SLOTS-1];
  logic [1:0]  read_resp [0:SLOTS-1];
  bit          read_lost [0:SLOTS-1];
  bit          read_finished [0:SLOTS-1];

  initial begin : write_issuer
    bit aborted;
    forever begin
      wait (write_pending);
      aborted = 1'b0;
      @(cfg_drive);
      fork
        begin : aw_channel
          int waited;
          waited = 0;
          repeat (write_aw_delay) @(cfg_drive);
          cfg_awaddr = write_addr;
          cfg_awprot = 3'(random32());
          cfg_awvalid = 1'b1;
          forever begin
            @(cfg_sample);
            if (!rst_cfg_n) begin
              aborted = 1'b1;
              break;
            end
            if (cfg_awready === 1'b1) break;
            if (++waited > AXI_TIMEOUT) begin
              fail($sformatf("write to %h: awready never came", write_addr));
              aborted = 1'b1;
              break;
            end
          end
          @(cfg_drive);
          cfg_awvalid = 1'b0;
          cfg_awaddr = 10'(random32());
        end
        begin : w_channel
          int waited;
          waited = 0;
          repeat (write_w_delay) @(cfg_drive);
          cfg_wdata = write_data;
          cfg_wstrb = write_strb;
          cfg_wvalid = 1'b1;
          forever begin
            @(cfg_sample);
            if (!rst_cfg_n) begin
              aborted = 1'b1;
              break;
            end
            if (cfg_wready === 1'b1) break;
            if (++waited > AXI_TIMEOUT) begin
              fail($sformatf("write to %h: wready never came", write_addr));
              aborted = 1'b1;
              break;
            end
          end
          @(cfg_drive);
          cfg_wvalid = 1'b0;
          cfg_wdata = random32();
          cfg_wstrb = 4'(random32());
        end
      join
      if (aborted) begin
        write_lost[write_ticket % SLOTS] = 1'b1;
        write_finished[write_ticket % SLOTS] = 1'b1;
      end else begin
        b_waiting.push_back(write_ticket);
        b_delays.push_back(write_b_delay);
      end
      write_pending = 1'b0;
    end
  end

  initial begin : write_collector
    int waited;
    int seen;
    forever begin
      cfg_bready = 1'b0;
      wait (b_waiting.size() > 0);
      waited = 0;
      seen = 0;
      @(cfg_drive);
      cfg_bready = b_delays[0] == 0;
      forever begin
        @(cfg_sample);
        if (!rst_cfg_n) begin
          while (b_waiting.size() > 0) begin
            write_lost[b_waiting[0] % SLOTS] = 1'b1;
            write_finished[b_waiting[0] % SLOTS] = 1'b1;
            void'(b_waiting.pop_front());
            void'(b_delays.pop_front());
          end
          break;
        end
        if (cfg_bvalid === 1'b1 && cfg_bready) begin
          write_resp[b_waiting[0] % SLOTS] = cfg_bresp;
          write_finished[b_waiting[0] % SLOTS] = 1'b1;
          void'(b_waiting.pop_front());
          void'(b_delays.pop_front());
          break;
        end
        if (cfg_bvalid === 1'b1) seen++;
        if (++waited > AXI_TIMEOUT) begin
          fail("write response never came");
          write_lost[b_waiting[0] % SLOTS] = 1'b1;
          write_finished[b_waiting[0] % SLOTS] = 1'b1;
          void'(b_waiting.pop_front());
          void'(b_delays.pop_front());
          break;
        end
        @(cfg_drive);
        if (seen >= b_delays[0]) cfg_bready = 1'b1;
      end
      @(cfg_drive);
    end
  end

  initial begin : read_issuer
    bit aborted;
    forever begin
      wait (read_pending);
      aborted = 1'b0;
      @(cfg_drive);
      begin : ar_channel
        int waited;
        waited = 0;
        repeat (read_ar_delay) @(cfg_drive);
        cfg_araddr = read_addr;
        cfg_arprot = 3'(random32());
        cfg_arvalid = 1'b1;
        forever begin
          @(cfg_sample);
          if (!rst_cfg_n) begin
            aborted = 1'b1;
            break;
          end
          if (cfg_arready === 1'b1) break;
          if (++waited > AXI_TIMEOUT) begin
            fail($sformatf("read of %h: arready never came", read_addr));
            aborted = 1'b1;
            break;
          end
        end
        @(cfg_drive);
        cfg_arvalid = 1'b0;
        cfg_araddr = 10'(random32());
      end
      if (aborted) begin
        read_lost[read_ticket % SLOTS] = 1'b1;
        read_finished[read_ticket % SLOTS] = 1'b1;
      end else begin
        r_waiting.push_back(read_ticket);
        r_delays.push_back(read_r_delay);
      end
      read_pending = 1'b0;
    end
  end

  initial begin : read_collector
    int waited;
    int seen;
    forever begin
      cfg_rready = 1'b0;
      wait (r_waiting.size() > 0);
      waited = 0;
      seen = 0;
      @(cfg_drive);
      cfg_rready = r_delays[0] == 0;
      forever begin
        @(cfg_sample);
        if (!rst_cfg_n) begin
          while (r_waiting.size() > 0) begin
            read_lost[r_waiting[0] % SLOTS] = 1'b1;
            read_finished[r_waiting[0] % SLOTS] = 1'b1;
            void'(r_waiting.pop_front());
            void'(r_delays.pop_front());
          end
          break;
        end
        if (cfg_rvalid === 1'b1 && cfg_rready) begin
          read_resp[r_waiting[0] % SLOTS] = cfg_rresp;
          read_data[r_waiting[0] % SLOTS] = cfg_rdata;
          read_finished[r_waiting[0] % SLOTS] = 1'b1;
          void'(r_waiting.pop_front());
          void'(r_delays.pop_front());
          break;
        end
        if (cfg_rvalid === 1'b1) seen++;
        if (++waited > AXI_TIMEOUT) begin
          fail("read response never came");
          read_lost[r_waiting[0] % SLOTS] = 1'b1;
          read_finished[r_waiting[0] % SLOTS] = 1'b1;
          void'(r_waiting.pop_front());
          void'(r_delays.pop_front());
          break;
        end
        @(cfg_drive);
        if (seen >= r_delays[0]) cfg_rready = 1'b1;
      end
      @(cfg_drive);
    end
  end

  // RESET DRIVER
  bit reset_pending = 1'b0;
  bit reset_core = 1'b0;
  bit reset_cfg = 1'b0;
  int reset_length = RESET_CYCLES;
  int resets_asserted = 0;
  int resets_done = 0;
  longint reset_release_cycle = 0;  // the release falls inside this clk_core cycle

  initial begin : reset_driver
    forever begin
      wait (reset_pending);
      @(core_drive);
      #(random_range(0, period_ps - DRIVE_PS - SAMPLE_PS - 400) / 1000.0);
      if (reset_core) begin
        rst_core_n = 1'b0;
        if (pix_flush_on_core_reset) pix_flush_request = 1'b1;
        pix_low_check = 1'b0;
        irq_low_until_done = 1'b0;
        if (rec_words > 0 || rec_offered) begin
          note($sformatf("record cut by core reset after %0d words", rec_words));
        end
        rec_words = 0;
        rec_offered = 1'b0;
        records_since_reset = 0;
      end
      if (reset_cfg) begin
        rst_cfg_n = 1'b0;
        shadow_reset();
      end
      if (reset_core && reset_cfg) note($sformatf("both resets asserted for %0d cycles", reset_length));
      else if (reset_core) note($sformatf("core reset asserted for %0d cycles", reset_length));
      else note($sformatf("cfg reset asserted for %0d cycles", reset_length));
      reset_release_cycle = core_cycle + reset_length;
      resets_asserted++;
      #(reset_length * period_ps / 1000.0);
      if (reset_core) rst_core_n = 1'b1;
      if (reset_cfg) rst_cfg_n = 1'b1;
      if (reset_core) core_x_check = 1'b1;
      if (reset_cfg) cfg_x_check = 1'b1;
      reset_pending = 1'b0;
      resets_done++;
    end
  end

  // SCAN DRIVER
  // Written by a class method, the scan ports were not always seen by Verilator's combinational
  // logic (the cfg clock mux of a flattened netlist kept its old select), so a module process
  // copies them at once.
  bit          scan_mode_set = 1'b0;
  bit          scan_en_set = 1'b0;
  logic [15:0] scan_in_set = '0;

  initial begin : scan_driver
    forever begin
      @(scan_mode_set or scan_en_set or scan_in_set);
      scan_mode = scan_mode_set;
      scan_en = scan_en_set;
      scan_in = scan_in_set;
    end
  end

  // CAPTURE READER
  // In scan mode the cfg tree runs from clk_core, which the AXI4-Lite master above does not
  // follow. This reader raises arvalid at the drive point of clk_core cycle probe_cycle and
  // takes the response with rready held high.
  bit          probe_request = 1'b0;
  longint      probe_cycle = 0;
  logic [9:0]  probe_addr = '0;
  longint      probe_ready_cycle = -1;  // cycle whose sample saw arready
  logic [31:0] probe_data = '0;

  initial begin : capture_reader
    int waited;
    forever begin
      wait (probe_request);
      probe_ready_cycle = -1;
      probe_data = 'x;
      do @(core_drive); while (core_cycle < probe_cycle);
      cfg_araddr = probe_addr;
      cfg_arvalid = 1'b1;
      cfg_rready = 1'b1;
      waited = 0;
      while (waited < 100) begin
        @(core_sample);
        waited++;
        if (cfg_arready === 1'b1) break;
      end
      if (cfg_arready === 1'b1) begin
        probe_ready_cycle = core_cycle;
        @(core_drive);
        cfg_arvalid = 1'b0;
        waited = 0;
        while (waited < 100) begin
          @(core_sample);
          waited++;
          if (cfg_rvalid === 1'b1) break;
        end
        if (cfg_rvalid === 1'b1) probe_data = cfg_rdata;
      end
      @(core_drive);
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b0;
      probe_request = 1'b0;
    end
  end

  // EXPECTED RECORDS
  function automatic logic [31:0] sat32(longint value);
    if (value > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648) return 32'h8000_0000;
    return value[31:0];
  endfunction

  // With every iteration limit at 0 the record is the NCC result and the predicted pose moved by the peak
  function automatic record_t case_record(int c, bit ncc_only);
    record_t r;
    logic signed [7:0] dx;
    logic signed [7:0] dy;
    for (int w = 0; w < RECORD_WORDS; w++) r[w] = case_expected_word(c, w);
    if (ncc_only) begin
      r[0] = {r[0][31:16], 8'h00, 6'h00, r[0][1], 1'b0};
      r[1] = 32'h0;
      r[10] = 32'h0;
      dx = r[0][23:16];
      dy = r[0][31:24];
      for (int p = 0; p < 6; p++) r[2 + p] = shadow[(ADDR_POSE >> 2) + p];
      if (r[0][1]) begin
        r[6] = sat32(longint'($signed(r[6])) + (longint'(dx) <<< 26));
        r[7] = sat32(longint'($signed(r[7])) + (longint'(dy) <<< 26));
      end
    end
    r[0][15:8] = 8'h00;
    return r;
  endfunction

  // FRAMES
  int     template_case = -1;
  longint start_cycle = 0;
  longint window_end_cycle = 0;
  longint record_offer_cycle = 0;
  longint record_last_cycle = 0;
  real    record_offer_time = 0.0;

  // RESET POINTS
  localparam int AT_TEMPLATE = 0;
  localparam int AT_CONFIG = 1;
  localparam int AT_WINDOW = 2;
  localparam int AT_TRACKING = 3;
  localparam int AT_TURNAROUND = 4;
  localparam int AT_RECORD = 5;
  localparam int AT_IDLE = 6;

  longint reference_latency = 0;

  // ABORT AIMING
  longint abort_lead = -1;       // cycles from the cfg sample point of the issue to the cycle the core sees it
  longint cfg_edge_cycle = -1;   // a clk_core cycle that begins on a clk_cfg edge

  // PHASE COUNTS
  int packet_end_phases [2] = '{0, 0};    // bad packets ending on an odd clk_core edge, on a clk_cfg edge
  int record_end_phases [2] = '{0, 0};
  int w1c_outcomes [2] = '{0, 0};         // DONE cleared, DONE kept

  logic [2:0] frame_irq_enable = 3'b001;   // IRQ_ENABLE of each run started

  // BENCH TASKS
  // The tasks sit in a class because Verilator inlines module tasks at every call, which made
  // a 230,000-line function and a 19-minute build. Class methods are compiled once.
  class Bench;

    int done_checks = 0;

    task core_cycles(int count);
      repeat (count) @(core_sample);
    endtask

    task cfg_cycles(int count);
      repeat (count) @(cfg_sample);
    endtask

    // CASES
    task read_index();
      int    fd;
      int    code;
      string line;
      string name;
      fd = $fopen({case_dir, "/index.txt"}, "r");
      if (fd == 0) begin
        fail({"cannot open ", case_dir, "/index.txt"});
        return;
      end
      while (!$feof(fd) && case_count < MAX_CASES) begin
        line = "";
        code = $fgets(line, fd);
        name = "";
        if (code > 0 && $sscanf(line, "%s", name) == 1 && name.len() > 0 && name[0] != "#"
            && !(name.len() > 1 && name.substr(0, 1) == "//")) begin
          case_names[case_count] = name;
          case_ready[case_count] = 1'b0;
          case_count++;
        end
      end
      $fclose(fd);
      note($sformatf("%0d cases listed in %s/index.txt", case_count, case_dir));
    endtask

    task load_case(int c);
      int total;
      if (case_ready[c]) return;
      for (int i = 0; i < CASE_WORDS; i++) load_buffer[i] = 'x;
      $readmemh({case_dir, "/", case_names[c], ".hex"}, load_buffer);
      for (int i = 0; i < CASE_WORDS; i++) case_mem[c][i] = load_buffer[i];
      total = 1 + int'(load_buffer[0][15:0]) + TPL_BEATS + WIN_BEATS + RECORD_WORDS;
      check(!$isunknown(load_buffer[0]) && load_buffer[0][63:16] == 0 && total <= CASE_WORDS,
            $sformatf("case %s: bad register write count %h", case_names[c], load_buffer[0]));
      check(!$isunknown(load_buffer[total - 1]), $sformatf("case %s: file is short", case_names[c]));
      case_ready[c] = 1'b1;
    endtask

    task select_cases(string group);
      selected.delete();
      for (int c = 0; c < case_count; c++) begin
        if (case_group(case_names[c]) == group) begin
          load_case(c);
          selected.push_back(c);
        end
      end
    endtask

    task find_base_case();
      int best_iterations;
      base = -1;
      if (case_option != "") begin
        for (int c = 0; c < case_count; c++) if (case_names[c] == case_option) base = c;
        if (base < 0) fail({"no case named ", case_option});
      end
      if (base < 0) begin
        select_cases("workload");
        best_iterations = 1 << 30;
        foreach (selected[i]) begin
          if (int'(case_expected_word(selected[i], 1)[23:16]) < best_iterations) begin
            best_iterations = int'(case_expected_word(selected[i], 1)[23:16]);
            base = selected[i];
          end
        end
      end
      if (base < 0 && case_count > 0) base = 0;
      if (base >= 0) begin
        load_case(base);
        note({"base case ", case_names[base]});
      end
    endtask

    // PIXEL PACKETS
    task pix_push(logic [63:0] data, bit last, bit good_end = 1'b0);
      pix_fifo.push_back({good_end, last, data});
    endtask

    task push_template(int c, int first = 0, int count = TPL_BEATS);
      for (int i = first; i < first + count; i++)
        pix_push(case_mem[c][template_base(c) + i], i == TPL_BEATS - 1, first == 0 && i == TPL_BEATS - 1);
    endtask

    task push_window(int c, int first = 0, int count = WIN_BEATS);
      for (int i = first; i < first + count; i++)
        pix_push(case_mem[c][window_base(c) + i], i == WIN_BEATS - 1, first == 0 && i == WIN_BEATS - 1);
    endtask

    task pix_flush();
      pix_flush_request = 1'b1;
      @(core_drive);
      @(core_sample);
    endtask

    task wait_pix_drained(int timeout, string label);
      int waited;
      waited = 0;
      while (pix_fifo.size() > 0 || pix_shown) begin
        @(core_sample);
        if (++waited > timeout) begin
          fail($sformatf("%s: %0d beats still waiting after %0d cycles (pix_tready %b)",
                         label, pix_fifo.size(), timeout, pix_tready));
          pix_flush();
          return;
        end
      end
    endtask

    // AXI4-LITE MASTER
    task axi_write(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb,
                   output logic [1:0] resp, output bit lost);
      int slot;
      wait (!write_pending);
      write_addr = addr;
      write_data = data;
      write_strb = strb;
      write_aw_delay = next_aw_delay;
      write_w_delay = next_w_delay;
      write_b_delay = next_b_delay;
      next_aw_delay = 0;
      next_w_delay = 0;
      next_b_delay = 0;
      if (write_aw_delay == 0 && write_w_delay == 0 && write_b_delay == 0 && chance(axi_jitter)) begin
        write_aw_delay = random_range(0, 3);
        write_w_delay = random_range(0, 3);
        write_b_delay = random_range(0, 3);
      end
      write_ticket = write_issued++;
      slot = write_ticket % SLOTS;
      write_resp[slot] = 2'bxx;
      write_lost[slot] = 1'b0;
      write_finished[slot] = 1'b0;
      write_pending = 1'b1;
      wait (write_finished[slot]);
      resp = write_resp[slot];
      lost = write_lost[slot];
    endtask

    task axi_read(input logic [9:0] addr, output logic [31:0] data, output logic [1:0] resp,
                  output bit lost);
      int slot;
      wait (!read_pending);
      read_addr = addr;
      read_ar_delay = next_ar_delay;
      read_r_delay = next_r_delay;
      next_ar_delay = 0;
      next_r_delay = 0;
      if (read_ar_delay == 0 && read_r_delay == 0 && chance(axi_jitter)) begin
        read_ar_delay = random_range(0, 3);
        read_r_delay = random_range(0, 3);
      end
      read_ticket = read_issued++;
      slot = read_ticket % SLOTS;
      read_data[slot] = 'x;
      read_resp[slot] = 2'bxx;
      read_lost[slot] = 1'b0;
      read_finished[slot] = 1'b0;
      read_pending = 1'b1;
      wait (read_finished[slot]);
      data = read_data[slot];
      resp = read_resp[slot];
      lost = read_lost[slot];
    endtask

    // Write with an expected response; OKAY updates the register model
    task reg_write(logic [9:0] addr, logic [31:0] data, logic [1:0] expect_resp, string label,
                             logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      bit lost;
      axi_write(addr, data, strb, resp, lost);
      if (lost) return;
      check(resp === expect_resp, $sformatf("%s: write %h to %h answered %b, expected %b", label, data, addr, resp,
                                            expect_resp));
      if (resp === OKAY) shadow_write(addr, data, strb);
    endtask

    task reg_read(logic [9:0] addr, output logic [31:0] data, input string label);
      logic [1:0] resp;
      bit lost;
      axi_read(addr, data, resp, lost);
      if (lost) return;
      check(resp === (reg_mapped(addr) ? OKAY : SLVERR),
            $sformatf("%s: read of %h answered %b", label, addr, resp));
    endtask

    // Read a register that the model knows
    task reg_check(logic [9:0] addr, string label);
      logic [31:0] data;
      logic [31:0] expected;
      reg_read(addr, data, label);
      if (!reg_mapped(addr)) expected = 32'h0;
      else if (addr == ADDR_ID) expected = ID_VALUE;
      else if (addr == ADDR_CTRL) expected = 32'h0;
      else expected = shadow[addr[9:2]];
      check(data === expected, $sformatf("%s: register %h reads %h, expected %h", label, addr, data, expected));
    endtask

    task read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status, "STATUS");
      check(status[31:4] === 28'h0, $sformatf("STATUS reads %h, unlisted bits set", status));
    endtask

    task wait_status(logic [3:0] mask, logic [3:0] value, int tries, string label);
      logic [31:0] status;
      for (int i = 0; i < tries; i++) begin
        read_status(status);
        if ((status[3:0] & mask) === value) return;
        cfg_cycles(4);
      end
      fail($sformatf("%s: STATUS %h, expected %b under mask %b", label, status, value, mask));
    endtask

    task expect_status(logic [3:0] mask, logic [3:0] value, string label);
      logic [31:0] status;
      read_status(status);
      check((status[3:0] & mask) === value, $sformatf("%s: STATUS %h, expected %b under mask %b", label, status,
                                                      value, mask));
    endtask

    // An abort lets a running NCC search, iteration or update finish first
    task wait_idle(string label);
      wait_status(4'b0001, 4'b0000, 1200, {label, ": BUSY to fall"});
    endtask

    task wait_core_ready(string label);
      wait_status(4'b0100, 4'b0000, 200, {label, ": core ready"});
    endtask

    task command(int bit_index, logic [1:0] expect_resp, string label);
      reg_write(ADDR_CTRL, 32'h1 << bit_index, expect_resp, label);
    endtask

    task irq_setup(logic [2:0] enable);
      reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, "IRQ_STATUS clear");
      reg_write(ADDR_IRQ_ENABLE, {29'h0, enable}, OKAY, "IRQ_ENABLE");
    endtask

    // DONE and PKT_ERR as given, NOT_CONVERGED as the model holds it at the read
    task expect_irq_status(logic [1:0] value, string label);
      logic [31:0] data;
      reg_read(ADDR_IRQ_STATUS, data, label);
      check(data === {29'h0, not_converged_read, value}, $sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data,
                                                             {not_converged_read, value}));
    endtask

    // All three bits as given, which the model must hold too
    task expect_irq_bits(logic [2:0] value, string label);
      logic [31:0] data;
      reg_read(ADDR_IRQ_STATUS, data, label);
      check(data === {29'h0, value}, $sformatf("%s: IRQ_STATUS reads %h, expected %h", label, data, value));
      check(not_converged_read == value[2], $sformatf("%s: the bench's model holds NOT_CONVERGED at %b", label, not_converged_read));
    endtask

    task hold_irq(bit level, int cycles, string label);
      for (int i = 0; i < cycles; i++) begin
        @(core_sample);
        if (irq_now != level) begin
          fail($sformatf("%s: irq changed to %b", label, irq_now));
          return;
        end
      end
    endtask

    task wait_irq(bit level, int cycles, string label);
      for (int i = 0; i < cycles; i++) begin
        if (irq_now == level) return;
        @(core_sample);
      end
      fail($sformatf("%s: irq not %b after %0d cycles", label, level, cycles));
    endtask

    // RESETS
    // Returns once the reset is asserted
    task reset_begin(bit core, bit cfg, int cycles = RESET_CYCLES);
      int asserted;
      wait (!reset_pending);
      reset_core = core;
      reset_cfg = cfg;
      reset_length = cycles;
      asserted = resets_asserted;
      reset_pending = 1'b1;
      wait (resets_asserted != asserted);
    endtask

    task reset_end();
      wait (!reset_pending);
    endtask

    task reset_pulse(bit core, bit cfg, int cycles = RESET_CYCLES);
      reset_begin(core, cfg, cycles);
      reset_end();
    endtask

    // Fails on every record taken since the last look
    task expect_no_record(string label);
      while (rec_queue_words.size() > 0) begin
        fail($sformatf("%s: unexpected record, word 0 %h", label, rec_queue_words[0][0]));
        void'(rec_queue_words.pop_front());
        void'(rec_queue_index.pop_front());
        void'(rec_queue_offer.pop_front());
        void'(rec_queue_last.pop_front());
        void'(rec_queue_time.pop_front());
      end
      check(!rec_offered, {label, ": a record is being offered"});
    endtask

    // FRAMES
    task load_template(int c, string label = "template load");
      pix_low_check = 1'b0;
      command(CMD_TPL_LOAD, OKAY, {label, ": TPL_LOAD"});
      push_template(c);
      wait_pix_drained(TPL_BEATS * 10 + 2000, {label, ": template packet"});
      wait_status(4'b1010, 4'b0010, 50, {label, ": template valid"});
      template_case = c;
      core_cycles(4);
      pix_low_check = 1'b1;
    endtask

    task ensure_template(int c);
      if (template_case < 0 || !same_template(template_case, c)) load_template(c);
    endtask

    task write_config(int c, bit ncc_only, string label);
      for (int i = 0; i < case_writes(c); i++)
        reg_write(case_mem[c][1 + i][41:32], case_mem[c][1 + i][31:0], OKAY, {label, ": config"});
      if (ncc_only) reg_write(ADDR_ITER_LIMIT, 32'h0, OKAY, {label, ": ITER_LIMIT"});
    endtask

    task start_frame(int c, bit ncc_only, output record_t expected, input string label,
                     input bit push = 1'b1);
      write_config(c, ncc_only, label);
      irq_setup(frame_irq_enable);
      expected = case_record(c, ncc_only);
      pix_low_check = 1'b0;
      irq_low_until_done = 1'b1;
      command(CMD_START, OKAY, {label, ": START"});
      start_cycle = core_cycle;
      if (push) push_window(c);
    endtask

    task take_record(record_t expected, string label, int timeout = RECORD_TIMEOUT);
      record_t got;
      int index;
      int waited;
      waited = 0;
      while (rec_queue_words.size() == 0) begin
        @(core_sample);
        if (++waited > timeout) begin
          fail($sformatf("%s: no record within %0d cycles (%0d words of one taken)", label, timeout, rec_words));
          return;
        end
      end
      got = rec_queue_words.pop_front();
      index = rec_queue_index.pop_front();
      record_offer_cycle = rec_queue_offer.pop_front();
      record_last_cycle = rec_queue_last.pop_front();
      record_offer_time = rec_queue_time.pop_front();
      if (index < 0) begin
        fail($sformatf("%s: record ended with res_tlast after %0d words", label, -index));
        return;
      end
      expected[0][15:8] = 8'(index);
      for (int w = 0; w < RECORD_WORDS; w++)
        check(got[w] === expected[w], $sformatf("%s: record word %0d is %h, expected %h (word 0 offered at %0.1f ns)",
                                                label, w, got[w], expected[w], record_offer_time));
    endtask

    // After a record: irq at the DONE edge when DONE is enabled, or NOT_CONVERGED is enabled and
    // set, IRQ_STATUS, a W1C of each bit, STATUS. Every second record that did not converge has
    // NOT_CONVERGED cleared first, with DONE kept.
    task check_done(string label);
      logic [2:0] enable;
      bit         not_converged_record;
      enable = shadow[ADDR_IRQ_ENABLE[9:2]][2:0];
      not_converged_record = !record_converged;
      if (enable[0] || (enable[2] && not_converged_record)) begin
        wait_irq(1'b1, 40, {label, ": DONE interrupt"});
        check(irq_rise_cycle == done_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
                                                     label, irq_rise_cycle, done_edge));
      end else begin
        while (core_cycle < done_edge + 8) @(core_sample);
        check(!irq_now && irq_rise_cycle <= record_last_cycle,
              $sformatf("%s: irq rose after the record with IRQ_ENABLE %b", label, enable));
      end
      expect_irq_status(2'b01, {label, ": DONE"});
      done_checks++;
      if (not_converged_record && done_checks % 2 == 0) begin
        reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, {label, ": NOT_CONVERGED clear"});
        expect_irq_status(2'b01, {label, ": DONE kept"});
        check(irq_now == enable[0], $sformatf("%s: irq %b on DONE alone", label, irq_now));
      end
      reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {label, ": DONE clear"});
      expect_irq_status(2'b00, {label, ": DONE cleared"});
      if (not_converged_record && done_checks % 2 == 1) begin
        check(irq_now == enable[2], $sformatf("%s: irq %b on NOT_CONVERGED alone", label, irq_now));
        reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, {label, ": NOT_CONVERGED clear"});
        expect_irq_status(2'b00, {label, ": NOT_CONVERGED cleared"});
      end
      wait_irq(1'b0, 16, {label, ": irq after clear"});
      expect_status(4'b1111, 4'b0010, {label, ": STATUS after the record"});
    endtask

    task finish_frame(record_t expected, string label);
      wait_pix_drained(WIN_BEATS * 10 + 4000, {label, ": window packet"});
      window_end_cycle = pix_last_cycle;
      core_cycles(4);
      pix_low_check = 1'b1;
      take_record(expected, label);
      check_done(label);
    endtask

    task run_frame(int c, bit ncc_only, string label);
      record_t expected;
      start_frame(c, ncc_only, expected, label);
      finish_frame(expected, label);
    endtask

    // Hold res_tready low while word 'at' waits, until it is offered
    task hold_record_at(int at, string label);
      int waited;
      res_hold_at = at;
      waited = 0;
      while (!(rec_words == at && res_tvalid === 1'b1)) begin
        @(core_sample);
        if (++waited > RECORD_TIMEOUT) begin
          fail($sformatf("%s: record word %0d never offered", label, at));
          return;
        end
      end
    endtask

    // TESTS
    task test_workload();
      int     a;
      int     b;
      int     iterations_a;
      int     iterations_b;
      longint latency [2][2];
      longint frame_cycles;
      longint delta;
      int     iteration_cycles;
      real    level0_end;
      real    level0_start;
      select_cases("workload");
      if (selected.size() < 2) begin
        fail("the workload needs two workload cases");
        return;
      end
      a = selected[0];
      b = selected[1];
      if (case_expected_word(a, 1)[23:16] > case_expected_word(b, 1)[23:16]) begin
        a = selected[1];
        b = selected[0];
      end
      iterations_a = int'(case_expected_word(a, 1)[23:16]);
      iterations_b = int'(case_expected_word(b, 1)[23:16]);
      check(iterations_b > iterations_a, "workload cases run the same number of level-0 iterations");
      check(same_template(a, b) && same_window(a, b), "workload cases do not share one frame");
      pix_gap_percent = 0;
      res_ready_percent = 100;
      load_template(a);
      frame_cycles = 0;
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        for (int k = 0; k < 2; k++) begin
          run_frame(k == 0 ? a : b, 1'b0, $sformatf("workload %s frame %0d", case_names[k == 0 ? a : b], repeat_index));
          latency[k][repeat_index] = record_offer_cycle - window_end_cycle;
          note($sformatf("%s: %0d cycles from the last window beat to record word 0", case_names[k == 0 ? a : b],
                         latency[k][repeat_index]));
          if (k == 1) begin
            level0_end = record_offer_time;
            frame_cycles = record_last_cycle - start_cycle;
          end
        end
      end
      check(latency[0][0] == latency[0][1] && latency[1][0] == latency[1][1],
            "the same frame took different times in the workload");
      if (iterations_b <= iterations_a) return;
      delta = latency[1][1] - latency[0][1];
      iteration_cycles = int'((delta + (iterations_b - iterations_a) / 2) / (iterations_b - iterations_a));
      note($sformatf("level-0 iterations %0d and %0d differ by %0d cycles", iterations_a, iterations_b, delta));
      check(delta % (iterations_b - iterations_a) == 0, "level-0 iterations are not all the same length");
      check(iteration_cycles <= 1024 / LANES + 96,
            $sformatf("a level-0 iteration takes %0d cycles, more than %0d", iteration_cycles, 1024 / LANES + 96));
      // Level 0 is estimated at the ports: it ends about when word 0 is offered and began
      // the measured iteration length times the record's level-0 count before that.
      level0_start = level0_end - iterations_b * iteration_cycles * (period_ps / 1000.0);
      $display("FIGURE iteration_cycles %0d", iteration_cycles);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE level0_start_ns %0.1f", level0_start);
      $display("FIGURE level0_end_ns %0.1f", level0_end);
      $display("FIGURE cycles %0d", frame_cycles);
    endtask

    // A reset pulse in capture with a read raised 'lead' clk_core cycles before the cycle of
    // the release. Gives the data and the cycle, from the release, whose sample saw arready.
    task capture_read(bit core, int lead, logic [9:0] addr, output logic [31:0] data,
                      output longint ready_offset);
      reset_begin(core, !core);
      probe_addr = addr;
      probe_cycle = reset_release_cycle - lead;
      probe_request = 1'b1;
      wait (!probe_request);
      reset_end();
      data = probe_data;
      ready_offset = probe_ready_cycle - reset_release_cycle;
      core_cycles(4);
    endtask

    task test_shift();
      logic [8:0]  idle_outputs;
      logic [8:0]  outputs;
      int          mismatches;
      longint      first_mismatch;
      bit          chains_seen;
      int          shift_cycles;
      real         shift_start;
      real         shift_end;
      longint      shift_cycle;
      real         capture_start;
      real         capture_end;
      real         capture_gap;
      load_template(base);
      run_frame(base, 1'b1, "before shift");
      irq_setup(2'b11);
      core_cycles(20);

      // ENTER SHIFT
      // clk_cfg is stopped low and scan_mode changes while clk_core is low, so the cfg tree sees no glitch
      while (clk_cfg !== 1'b0) @(core_drive);
      cfg_clock_on = 1'b0;
      @(core_sample);
      idle_outputs = {pix_tready, res_tvalid, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, irq,
                      1'b0};
      check(idle_outputs[8:7] === 2'b00 && idle_outputs[4:3] === 2'b00, "block not idle before shift");
      monitors_on = 1'b0;
      scan_mode_set = 1'b1;
      period_ps = 10000;
      @(core_drive);
      scan_en_set = 1'b1;
      shift_start = $realtime;
      shift_cycles = 4000;
      mismatches = 0;
      first_mismatch = -1;
      chains_seen = 1'b0;
      for (int i = 0; i < shift_cycles; i++) begin
        @(core_drive);
        scan_in_set = 16'(random32());
        @(core_sample);
        outputs = {pix_tready, res_tvalid, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, irq, 1'b0};
        if (outputs !== idle_outputs) begin
          if (mismatches == 0) first_mismatch = core_cycle;
          mismatches++;
        end
        if (scan_out !== 16'h0) chains_seen = 1'b1;
      end

      // LEAVE SHIFT
      // The period is taken at the rising edge, so it is set before the last shift edge to put
      // the capture edge one capture period after it.
      period_ps = 40000;
      @(core_drive);
      scan_en_set = 1'b0;
      shift_end = $realtime;
      shift_cycle = core_cycle;
      $display("FIGURE shift_start_ns %0.1f", shift_start);
      $display("FIGURE shift_end_ns %0.1f", shift_end);
      scan_in_set = '0;

      // CAPTURE
      // The window runs from the sample point before the capture edge to the one before the next
      // edge, so it holds the whole capture pulse and no other rising edge.
      @(core_sample);
      capture_start = $realtime;
      @(core_sample);
      capture_end = $realtime;
      check(core_cycle == shift_cycle + 1, $sformatf("capture window holds %0d clk_core edges, not 1",
                                                       core_cycle - shift_cycle));
      check(capture_end - capture_start > 39.999 && capture_end - capture_start < 40.001,
            $sformatf("capture window is %0.3f ns long, not 40 ns", capture_end - capture_start));
      capture_gap = (capture_start + SAMPLE_PS / 1000.0) - (shift_end - DRIVE_PS / 1000.0);
      check(capture_gap > 39.999 && capture_gap < 40.001,
            $sformatf("capture edge follows the last shift edge by %0.3f ns, not 40 ns", capture_gap));
      $display("FIGURE capture_start_ns %0.3f", capture_start);
      $display("FIGURE capture_end_ns %0.3f", capture_end);

      // With the synchronizers bypassed a reset port acts at the first clk_core edge after its
      // release, so the core is ready one edge later and the AXI4-Lite slave takes a waiting
      // read at that first edge. Through the synchronizers both would come two edges later.
      // Both resets go first, because with chains in a netlist the flops hold scan data.
      begin
        logic [31:0] data;
        longint      offset;
        core_cycles(4);
        reset_pulse(1'b1, 1'b1);
        core_cycles(4);
        capture_read(1'b1, 2, ADDR_STATUS, data, offset);
        check(offset == -1, $sformatf("capture: read before the core release taken at cycle %0d", offset));
        check(data[3:0] === 4'b0100, $sformatf("capture: STATUS %h read before the core release", data));
        capture_read(1'b1, 1, ADDR_STATUS, data, offset);
        check(offset == 0, $sformatf("capture: read at the core release taken at cycle %0d", offset));
        check(data[3:0] === 4'b0000, $sformatf("capture: STATUS %h read at the core release, core not ready",
                                                data));
        capture_read(1'b0, 2, ADDR_ID, data, offset);
        check(offset == 1, $sformatf("capture: read waiting through a cfg reset taken at cycle %0d, not 1",
                                     offset));
        check(data === ID_VALUE, $sformatf("capture: ID reads %h after a cfg reset", data));
        core_cycles(4);
      end

      scan_mode_set = 1'b0;
      period_ps = func_period_ps;
      @(core_drive);
      cfg_clock_on = 1'b1;
      if (chains_seen) begin
        note("scan_out carried data in shift, so the outputs held scan data and are not judged there");
      end else begin
        check(mismatches == 0, $sformatf("outputs changed in shift %0d times, first in cycle %0d (idle %b)",
                                         mismatches, first_mismatch, idle_outputs));
      end
      reset_pulse(1'b1, 1'b1);
      monitors_on = 1'b1;
      template_case = -1;
      wait_core_ready("after shift");
      for (int w = 0; w < 256; w++) if (reg_mapped(10'(w * 4)) && w != 2 && w != 3) reg_check(10'(w * 4), "after shift");
      expect_status(4'b1111, 4'b0000, "after shift");
      load_template(base);
      run_frame(base, 1'b0, "after shift");
    endtask

    // A run with a reset at a chosen point; kind 0 core, 1 cfg, 2 both
    task reset_scenario(int c, int kind, int at);
      bit          core;
      bit          cfg;
      string       label;
      record_t     expected;
      int          beats;
      int          remaining;
      int          write_index;
      int          hold_word;
      bit          begun;
      bit          packet_open;
      bit          template_lost;
      longint      assert_cycle;
      longint      taken;
      logic [31:0] status;
      logic [1:0]  resp;
      bit          lost;
      core = kind != 1;
      cfg = kind != 0;
      case (kind)
        0: label = "core reset at ";
        1: label = "cfg reset at ";
        default: label = "both resets at ";
      endcase
      case (at)
        AT_TEMPLATE: label = {label, "template load"};
        AT_CONFIG: label = {label, "AXI4-Lite write"};
        AT_WINDOW: label = {label, "window load"};
        AT_TRACKING: label = {label, "tracking"};
        AT_TURNAROUND: label = {label, "update turnaround"};
        AT_RECORD: label = {label, "record"};
        AT_IDLE: label = {label, "idle"};
        default: ;
      endcase
      note(label);
      begun = 1'b0;
      packet_open = 1'b0;
      template_lost = 1'b0;
      remaining = 0;
      res_ready_percent = 100;
      pix_flush_on_core_reset = 1'b1;
      expected = '0;

      // RUN UP TO THE RESET
      case (at)
        AT_TEMPLATE: begin
          pix_low_check = 1'b0;
          command(CMD_TPL_LOAD, OKAY, {label, ": TPL_LOAD"});
          template_case = -1;
          beats = random_range(1, TPL_BEATS - 1);
          push_template(c, 0, beats);
          wait_pix_drained(TPL_BEATS * 4, label);
          remaining = TPL_BEATS - beats;
          packet_open = 1'b1;
          template_lost = 1'b1;
          reset_pulse(core, cfg);
        end
        AT_CONFIG: begin
          write_index = random_range(0, case_writes(c) - 1);
          for (int i = 0; i < write_index; i++)
            reg_write(case_mem[c][1 + i][41:32], case_mem[c][1 + i][31:0], OKAY, label);
          fork
            axi_write(case_mem[c][1 + write_index][41:32], case_mem[c][1 + write_index][31:0], 4'hF, resp, lost);
            begin
              cfg_cycles(random_range(0, 3));
              reset_pulse(core, cfg);
            end
          join
          if (!lost && resp === OKAY) shadow_write(case_mem[c][1 + write_index][41:32], case_mem[c][1 + write_index][31:0], 4'hF);
        end
        AT_WINDOW: begin
          start_frame(c, 1'b1, expected, label, 1'b0);
          beats = random_range(1, WIN_BEATS - 1);
          push_window(c, 0, beats);
          wait_pix_drained(WIN_BEATS * 4, label);
          remaining = WIN_BEATS - beats;
          packet_open = 1'b1;
          reset_pulse(core, cfg);
        end
        AT_TRACKING, AT_TURNAROUND: begin
          start_frame(c, 1'b0, expected, label);
          wait_pix_drained(WIN_BEATS * 10, label);
          window_end_cycle = pix_last_cycle;
          if (at == AT_TRACKING) core_cycles(random_range(4, int'(reference_latency) - 4));
          else core_cycles(int'(reference_latency) - random_range(6, 70));
          assert_cycle = core_cycle;
          begun = rec_offered;
          reset_pulse(core, cfg);
        end
        AT_RECORD: begin
          start_frame(c, 1'b1, expected, label);
          hold_word = random_range(0, RECORD_WORDS - 1);
          hold_record_at(hold_word, label);
          core_cycles(random_range(0, 20));
          begun = 1'b1;
          reset_pulse(core, cfg);
        end
        default: begin
          core_cycles(random_range(1, 50));
          reset_pulse(core, cfg);
        end
      endcase

      // FIRST CYCLE AFTER THE RESET
      fork
        begin
          read_status(status);
          if (core) check(status[ST_BUSY] === 1'b0, {label, ": BUSY right after the reset"});
          if (core) check(status[ST_TPL_VALID] === 1'b0, {label, ": TPL_VALID right after the reset"});
        end
        if (core && !cfg) reg_write(ADDR_CTRL, 32'h1 << CMD_START, SLVERR, {label, ": START right after the reset"});
        if (core && pix_flush_on_core_reset) begin
          taken = pix_taken;
          push_template(c);
        end
        if (cfg && !core && packet_open) begin
          if (at == AT_TEMPLATE) push_template(c, TPL_BEATS - remaining, remaining);
          else push_window(c, WIN_BEATS - remaining, remaining);
        end
      join

      // AFTER THE RESET
      if (cfg && !core && at == AT_RECORD) begin
        core_cycles(random_range(10, 40));
        res_hold_at = -1;
        take_record(expected, {label, ": record begun before the reset"});
        expect_irq_status(2'b01, {label, ": DONE after the record"});
        reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, label);
      end else begin
        res_hold_at = -1;
      end
      if (cfg && !core && packet_open) begin
        wait_pix_drained(WIN_BEATS * 4, {label, ": rest of the packet dropped"});
        core_cycles(4);
      end
      if (cfg && !core) wait_idle(label);
      core_cycles(200);
      // A record offered before the reset must come whole; one may also begin as the reset lands
      if (cfg && !core && (at == AT_TRACKING || at == AT_TURNAROUND)
          && (begun || rec_offered || rec_queue_words.size() > 0)) begin
        note({label, ": record had begun"});
        take_record(expected, {label, ": record begun at the reset"});
        if (!begun) check(record_offer_cycle <= assert_cycle + 8, {label, ": record begun well after the reset"});
      end
      expect_no_record(label);
      if (core) begin
        wait_core_ready(label);
        expect_status(4'b1111, 4'b0000, {label, ": STATUS"});
        check(pix_taken == taken, {label, ": a packet was taken while idle"});
        pix_low_check = 1'b1;
        core_cycles(30);
        pix_low_check = 1'b0;
        command(CMD_TPL_LOAD, OKAY, {label, ": TPL_LOAD"});
        wait_pix_drained(TPL_BEATS * 10, {label, ": template after reset"});
        wait_status(4'b1010, 4'b0010, 50, {label, ": template valid"});
        template_case = c;
      end else begin
        expect_status(4'b1000, 4'b0000, {label, ": TPL_WAIT"});
        expect_status(4'b0110, template_lost ? 4'b0000 : 4'b0010, {label, ": STATUS"});
        if (template_lost) load_template(c, label);
      end
      if (!cfg) begin
        for (int i = 0; i < 3; i++) reg_check(hinv_addr(i, random_range(0, 20)), {label, ": registers kept"});
        reg_check(ADDR_POSE + 10'(4 * random_range(0, 5)), {label, ": registers kept"});
      end else begin
        for (int w = 0; w < 256; w++)
          if (reg_mapped(10'(w * 4)) && w != 2 && w != 3 && (chance(25) || w < 14)) reg_check(10'(w * 4), {label, ": reset values"});
        expect_irq_status(2'b00, {label, ": IRQ_STATUS"});
      end

      // RECOVERY RUN
      res_ready_percent = chance(50) ? 100 : random_range(40, 90);
      run_frame(c, 1'b0, {label, ": next run"});
      res_ready_percent = 100;
    endtask

    task test_resets();
      int kinds [7];
      int order [7];
      record_t expected;
      load_template(base);
      start_frame(base, 1'b0, expected, "reference run");
      finish_frame(expected, "reference run");
      reference_latency = record_offer_cycle - window_end_cycle;
      note($sformatf("reference run: %0d cycles from the last window beat to word 0", reference_latency));
      // Seeds of 0, 1 and 2 modulo 3 together put every kind of reset at every point
      for (int i = 0; i < 7; i++) begin
        kinds[i] = (i + seed) % 3;
        order[i] = i;
      end
      for (int i = 6; i > 0; i--) begin
        int j;
        int t;
        j = random_range(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < 7; i++) reset_scenario(base, kinds[order[i]], order[i]);
      not_converged_resets();
    endtask

    // A reset never creates a command: a template load and a start, then one domain alone
    task nothing_starts(bit core, string label);
      record_t expected;
      longint  taken;
      reset_pulse(1'b1, 1'b1);
      template_case = -1;
      wait_core_ready(label);
      load_template(base, label);
      start_frame(base, 1'b1, expected, label, 1'b0);
      cfg_cycles(random_range(2, 6));
      reset_pulse(core, !core);
      irq_low_until_done = 1'b0;
      wait_core_ready(label);
      if (!core) wait_idle(label);
      expect_status(4'b1111, core ? 4'b0000 : 4'b0010, {label, ": STATUS"});
      taken = pix_taken;
      push_window(base, 0, 4);
      pix_low_check = 1'b1;
      core_cycles(400);
      check(pix_taken == taken, {label, ": a packet was taken"});
      expect_status(4'b1111, core ? 4'b0000 : 4'b0010, {label, ": STATUS later"});
      expect_no_record(label);
      pix_flush();
      if (core) template_case = -1;
    endtask

    function automatic int find_case(string name);
      for (int c = 0; c < case_count; c++) if (case_names[c] == name) return c;
      fail({"no case named ", name});
      return -1;
    endfunction

    // An ABORT when idle, issued at a cfg sample point, gives the lead from the issue to the cycle
    // in which the core sees the toggle: the handshake edge, reg_write and the toggle flop.
    task measure_abort_lead(string label);
      longint issued;
      axi_jitter = 0;
      @(cfg_sample);
      issued = core_cycle;
      cfg_edge_cycle = issued + 1;
      command(CMD_ABORT, OKAY, {label, ": ABORT when idle"});
      abort_lead = aw_taken_cycle + 3 - issued;
      note($sformatf("%s: ABORT reaches the core %0d cycles after it is issued", label, abort_lead));
    endtask

    function automatic bit on_cfg_edge(longint cycle);
      return (cycle - cfg_edge_cycle) % 2 == 0;
    endfunction

    // ABORT and rst_cfg_n as the record begins. The sequencer takes the record at the edge before
    // word 0 is offered. The window is moved by a cycle where needed so that this edge is also a
    // clk_cfg edge, at which an ABORT toggle or a cfg reset can reach the core. From that edge on
    // the record must be sent whole with its ending bits, and one clk_cfg edge earlier the run ends
    // in its last update with no record. The cfg reset also puts ITER_LIMIT back to its reset
    // value at that edge, and word 0 is held until well after the reset.
    task record_begin_runs(int c, string label);
      record_t expected;
      longint  latency;
      longint  offer;
      longint  landing;
      bit      late;
      bit      by_reset;
      bit      early;
      string   what;
      if (c < 0) return;
      load_case(c);
      ensure_template(c);
      res_ready_percent = 100;
      measure_abort_lead(label);
      run_frame(c, 1'b0, {label, ": reference run"});
      latency = record_offer_cycle - window_end_cycle;
      late = !on_cfg_edge(record_offer_cycle - 1);
      for (int step = 0; step < 4; step++) begin
        by_reset = step >= 2;
        early = step % 2 == 0;
        what = {label, by_reset ? ": rst_cfg_n " : ": ABORT ", early ? "a clk_cfg cycle before the record" :
                "as the record begins"};
        start_frame(c, 1'b0, expected, what, !late);
        if (late) begin
          while (pix_tready !== 1'b1) @(core_sample);
          push_window(c);
        end
        wait_pix_drained(WIN_BEATS * 10, what);
        offer = pix_last_cycle + latency;
        check(on_cfg_edge(offer - 1), $sformatf("%s: the record would not begin on a clk_cfg edge", what));
        landing = early ? offer - 3 : offer - 1;
        if (!by_reset) begin
          note($sformatf("%s: ABORT aimed at cycle %0d, word 0 due in cycle %0d", what, landing, offer));
          if (core_cycle >= landing - abort_lead) begin
            fail($sformatf("%s: cycle %0d is past the issue point %0d", what, core_cycle, landing - abort_lead));
            return;
          end
          while (core_cycle < landing - abort_lead) @(core_sample);
          command(CMD_ABORT, OKAY, {what, ": ABORT"});
          check(aw_taken_cycle + 3 == landing, $sformatf("%s: ABORT reached the core in cycle %0d, aimed at %0d",
                                                       what, aw_taken_cycle + 3, landing));
        end else begin
          // The port falls within the cycle before, and the cfg domain takes the reset at the edge
          res_hold_at = 0;
          while (core_cycle < landing - 2) @(core_sample);
          reset_begin(1'b0, 1'b1);
          note($sformatf("%s: rst_cfg_n fell in cycle %0d, word 0 due in cycle %0d", what,
                         reset_release_cycle - reset_length, offer));
          check(reset_release_cycle - reset_length == landing - 1,
                $sformatf("%s: rst_cfg_n fell in cycle %0d, not %0d", what, reset_release_cycle - reset_length,
                          landing - 1));
          reset_end();
          irq_low_until_done = 1'b0;
          core_cycles(30);
          res_hold_at = -1;
        end
        if (early) begin
          wait_idle(what);
          core_cycles(100);
          expect_no_record(what);
          irq_low_until_done = 1'b0;
          if (by_reset) expect_irq_status(2'b00, {what, ": IRQ_STATUS"});
        end else begin
          take_record(expected, what);
          check(record_offer_cycle == offer, $sformatf("%s: word 0 offered in cycle %0d, not %0d", what,
                                                       record_offer_cycle, offer));
          if (by_reset) begin
            core_cycles(10);
            expect_irq_status(2'b01, {what, ": DONE after the reset"});
            reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {what, ": DONE clear"});
          end else begin
            check_done(what);
          end
        end
        if (by_reset) reg_check(ADDR_ITER_LIMIT, {what, ": ITER_LIMIT at its reset value"});
        expect_status(4'b1111, 4'b0010, {what, ": STATUS"});
      end
      axi_jitter = 20;
    endtask

    // NOT_CONVERGED
    // The DONE edge of a record whose word 10 is released at the sample of cycle 'release_at': the
    // word is taken at the edge after the next sample.
    function automatic longint planned_done_edge(longint release_at);
      longint first;
      first = release_at + (skew_ps > 0 ? 2 : 3);
      return on_cfg_edge(first) ? first : first + 1;
    endfunction

    // Runs a frame up to word 10, then releases it and makes a write that acts 'offset' cycles
    // after the DONE edge. Needs the lead from measure_abort_lead.
    task done_edge_write(int c, bit ncc_only, logic [9:0] addr, logic [31:0] data, int offset, bit packet_next,
                         string label, output record_t expected, output longint event_edge);
      longint release_at;
      longint target;
      res_ready_percent = 100;
      start_frame(c, ncc_only, expected, label);
      wait_pix_drained(WIN_BEATS * 10, label);
      window_end_cycle = pix_last_cycle;
      core_cycles(4);
      pix_low_check = !packet_next;
      hold_record_at(RECORD_WORDS - 1, label);
      core_cycles(4);
      release_at = core_cycle + 16;
      event_edge = planned_done_edge(release_at);
      target = event_edge + offset;
      fork
        begin
          while (core_cycle < release_at) @(core_sample);
          res_hold_at = -1;
        end
        begin
          while (core_cycle < target - abort_lead) @(core_sample);
          reg_write(addr, data, OKAY, {label, ": write"});
        end
      join
      take_record(expected, label);
      while (core_cycle <= event_edge + 2) @(core_sample);
      check(done_edge == event_edge, $sformatf("%s: DONE edge in cycle %0d, planned for %0d", label, done_edge,
                                               event_edge));
      check(aw_taken_cycle + 3 == target, $sformatf("%s: the write acted in cycle %0d, aimed at %0d", label,
                                                    aw_taken_cycle + 3, target));
    endtask

    // One case of each ending, with NOT_CONVERGED masked and then enabled alone. It must be read
    // with DONE after every ending but CONVERGED, and irq must show it at the DONE edge.
    task not_converged_endings();
      string      names [4] = '{"track_normal", "saturate_pose", "limit_level1_last", "limit_all_zero"};
      logic [3:0] endings [4] = '{4'b0001, 4'b0100, 4'b1000, 4'b0000};   // word 0 under mask 4'b1101
      logic [2:0] enable;
      record_t    expected;
      bit         set;
      int         c;
      string      label;
      foreach (names[i]) begin
        c = find_case(names[i]);
        if (c < 0) continue;
        load_case(c);
        check((case_expected_word(c, 0)[3:0] & 4'b1101) == endings[i],
              $sformatf("case %s: word 0 %h, not the ending %b", names[i], case_expected_word(c, 0), endings[i]));
        set = !endings[i][0];
        ensure_template(c);
        for (int k = 0; k < 2; k++) begin
          enable = k == 0 ? 3'b001 : 3'b100;
          label = $sformatf("NOT_CONVERGED after %s, IRQ_ENABLE %b", names[i], enable);
          frame_irq_enable = enable;
          start_frame(c, 1'b0, expected, label);
          wait_pix_drained(WIN_BEATS * 10 + 4000, label);
          window_end_cycle = pix_last_cycle;
          core_cycles(4);
          pix_low_check = 1'b1;
          take_record(expected, label);
          if (enable[0] || set) begin
            wait_irq(1'b1, 40, {label, ": interrupt"});
            check(irq_rise_cycle == done_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
                                                         label, irq_rise_cycle, done_edge));
          end else begin
            while (core_cycle < done_edge + 16) @(core_sample);
            check(irq_rise_cycle <= record_last_cycle, {label, ": irq rose after a converged run"});
          end
          expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS"});
          reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {label, ": DONE clear"});
          expect_irq_bits({set, 2'b00}, {label, ": DONE cleared"});
          check(irq_now == (set && enable[2]), $sformatf("%s: irq %b after DONE is cleared", label, irq_now));
          hold_irq(set && enable[2], 40, {label, ": NOT_CONVERGED alone"});
          reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, {label, ": NOT_CONVERGED clear"});
          expect_irq_bits(3'b000, {label, ": NOT_CONVERGED cleared"});
          wait_irq(1'b0, 16, {label, ": irq after clear"});
        end
      end
      frame_irq_enable = 3'b001;
    endtask

    // A W1C of NOT_CONVERGED that acts a clk_cfg cycle before the DONE edge, at it, together with
    // DONE at it, and a clk_cfg cycle after it, without skew and with. The set wins at the same
    // edge, as DONE's does.
    task not_converged_w1c_edge();
      int          offsets [4] = '{-2, 0, 0, 2};
      logic [31:0] clears [4] = '{32'h4, 32'h4, 32'h5, 32'h4};
      logic [2:0]  results [4] = '{3'b101, 3'b101, 3'b101, 3'b001};
      record_t     expected;
      longint      event_edge;
      string       label;
      ensure_template(base);
      measure_abort_lead("NOT_CONVERGED and W1C");
      frame_irq_enable = 3'b100;
      for (int step = 0; step < 8; step++) begin
        int k;
        k = step % 4;
        if (k == 0) begin
          @(core_sample);
          skew_ps = step == 0 ? 0 : random_range(1, 500);
        end
        label = $sformatf("skew %0d ps, NOT_CONVERGED and a W1C of %h acting %0d cycles from the DONE edge", skew_ps,
                          clears[k], offsets[k]);
        done_edge_write(base, 1'b1, ADDR_IRQ_STATUS, clears[k], offsets[k], 1'b0, label, expected, event_edge);
        check(irq_rise_cycle == event_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
                                                      label, irq_rise_cycle, event_edge));
        expect_irq_bits(results[k], {label, ": IRQ_STATUS"});
        check(irq_now == results[k][2], $sformatf("%s: irq %b", label, irq_now));
        reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, {label, ": clear"});
        wait_irq(1'b0, 16, {label, ": irq after clear"});
      end
      frame_irq_enable = 3'b001;
      axi_jitter = 20;
    endtask

    // START, TPL_LOAD and ABORT acting at the first clk_cfg edge after the DONE edge, the earliest
    // a host can follow the interrupt: NOT_CONVERGED keeps the value of the record sent, for a run
    // that converged and one that ended on the limit. The START runs the same frame again.
    task not_converged_commands();
      int      cases [2];
      int      commands [3] = '{CMD_START, CMD_TPL_LOAD, CMD_ABORT};
      string   command_names [3] = '{"START", "TPL_LOAD", "ABORT"};
      record_t expected;
      longint  event_edge;
      bit      set;
      string   label;
      cases[0] = find_case("track_normal");
      cases[1] = base;
      ensure_template(base);
      measure_abort_lead("commands after the interrupt");
      frame_irq_enable = 3'b101;
      foreach (cases[i]) begin
        if (cases[i] < 0) continue;
        load_case(cases[i]);
        set = !case_expected_word(cases[i], 0)[0];
        for (int k = 0; k < 3; k++) begin
          label = $sformatf("%s after the interrupt of %s", command_names[k], case_names[cases[i]]);
          ensure_template(cases[i]);
          done_edge_write(cases[i], 1'b0, ADDR_CTRL, 32'h1 << commands[k], 2, commands[k] != CMD_ABORT, label, expected,
                          event_edge);
          check(irq_rise_cycle == event_edge, $sformatf("%s: irq rose in cycle %0d, not at the DONE edge in cycle %0d",
                                                        label, irq_rise_cycle, event_edge));
          expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS"});
          case (commands[k])
            CMD_START: begin
              expect_status(4'b0001, 4'b0001, {label, ": BUSY"});
              expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS while the next run waits"});
              reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, {label, ": clear"});
              wait_irq(1'b0, 16, {label, ": irq after clear"});
              irq_low_until_done = 1'b1;
              push_window(cases[i]);
              finish_frame(expected, {label, ": run of that START"});
            end
            CMD_TPL_LOAD: begin
              push_template(cases[i]);
              wait_pix_drained(TPL_BEATS * 10, {label, ": template packet"});
              wait_status(4'b1010, 4'b0010, 50, {label, ": template valid"});
              expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS after the template"});
            end
            default: begin
              core_cycles(20);
              expect_status(4'b1111, 4'b0010, {label, ": STATUS"});
              expect_irq_bits({set, 2'b01}, {label, ": IRQ_STATUS later"});
            end
          endcase
          reg_write(ADDR_IRQ_STATUS, 32'h7, OKAY, {label, ": clear"});
          wait_irq(1'b0, 16, {label, ": irq after clear"});
          core_cycles(4);
          pix_low_check = 1'b1;
        end
      end
      frame_irq_enable = 3'b001;
      axi_jitter = 20;
    endtask

    // NOT_CONVERGED and its enable set through rst_core_n alone, which keeps them and irq, then
    // through rst_cfg_n alone, which clears them
    task not_converged_resets();
      record_t expected;
      string   label;
      label = "NOT_CONVERGED through rst_core_n";
      ensure_template(base);
      frame_irq_enable = 3'b101;
      start_frame(base, 1'b0, expected, label);
      wait_pix_drained(WIN_BEATS * 10, label);
      core_cycles(4);
      pix_low_check = 1'b1;
      take_record(expected, label);
      wait_irq(1'b1, 40, {label, ": interrupt"});
      reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, {label, ": DONE clear"});
      expect_irq_bits(3'b100, {label, ": before the reset"});
      check(irq_now, {label, ": irq on NOT_CONVERGED before the reset"});
      reset_pulse(1'b1, 1'b0);
      template_case = -1;
      check(irq_now, {label, ": irq after the reset"});
      wait_core_ready(label);
      expect_irq_bits(3'b100, {label, ": after the reset"});
      reg_check(ADDR_IRQ_ENABLE, {label, ": IRQ_ENABLE kept"});
      check(irq_now, {label, ": irq later"});
      label = "NOT_CONVERGED through rst_cfg_n";
      reset_begin(1'b0, 1'b1);
      @(core_sample);
      check(irq === 1'b0, {label, ": irq still high after rst_cfg_n fell"});
      reset_end();
      expect_irq_bits(3'b000, {label, ": after the reset"});
      reg_check(ADDR_IRQ_ENABLE, {label, ": IRQ_ENABLE at its reset value"});
      check(irq_now == 1'b0, {label, ": irq after the reset"});
      frame_irq_enable = 3'b001;
      load_template(base, label);
      run_frame(base, 1'b0, {label, ": next run"});
    endtask

    task test_meet();
      record_t expected;
      longint  taken;
      int      hold_word;
      string   label;

      nothing_starts(1'b1, "core reset after TPL_LOAD and START");
      nothing_starts(1'b0, "cfg reset after TPL_LOAD and START");

      // ABORT when idle
      ensure_template(base);
      reg_write(ADDR_CTRL, 32'h1 << CMD_ABORT, OKAY, "ABORT when idle");
      core_cycles(20);
      expect_status(4'b1111, 4'b0010, "ABORT when idle");
      run_frame(base, 1'b1, "run after ABORT when idle");

      // Core reset in mid-window: the rest is not taken as a template
      label = "core reset in mid-window";
      start_frame(base, 1'b1, expected, label, 1'b0);
      push_window(base, 0, 500);
      wait_pix_drained(5000, label);
      pix_flush_on_core_reset = 1'b0;
      reset_pulse(1'b1, 1'b0);
      pix_flush_on_core_reset = 1'b1;
      template_case = -1;
      wait_core_ready(label);
      irq_setup(2'b10);
      command(CMD_TPL_LOAD, OKAY, {label, ": TPL_LOAD"});
      push_window(base, 500, WIN_BEATS - 500);
      wait_pix_drained(WIN_BEATS * 4, {label, ": rest of the window"});
      wait_irq(1'b1, 40, {label, ": PKT_ERR interrupt"});
      expect_irq_status(2'b10, {label, ": PKT_ERR"});
      reg_write(ADDR_IRQ_STATUS, 32'h2, OKAY, label);
      // A discarded template packet ends the load, unlike a window packet, so the host loads again
      expect_status(4'b1111, 4'b0000, {label, ": STATUS after the bad template"});
      command(CMD_TPL_LOAD, OKAY, {label, ": second TPL_LOAD"});
      push_template(base);
      wait_pix_drained(TPL_BEATS * 10, {label, ": good template"});
      wait_status(4'b1010, 4'b0010, 50, {label, ": template valid"});
      template_case = base;
      expect_irq_status(2'b00, {label, ": no second PKT_ERR"});
      run_frame(base, 1'b1, {label, ": next run"});

      // ABORT while a window loads
      label = "ABORT while a window loads";
      start_frame(base, 1'b1, expected, label, 1'b0);
      push_window(base, 0, 300);
      wait_pix_drained(5000, label);
      command(CMD_ABORT, OKAY, {label, ": ABORT"});
      push_window(base, 300, WIN_BEATS - 300);
      wait_pix_drained(WIN_BEATS * 4, {label, ": rest dropped"});
      core_cycles(300);
      expect_no_record(label);
      expect_status(4'b1111, 4'b0010, {label, ": STATUS"});
      run_frame(base, 1'b1, {label, ": next run"});

      // ABORT while tracking
      label = "ABORT while tracking";
      start_frame(base, 1'b0, expected, label);
      wait_pix_drained(WIN_BEATS * 10, label);
      core_cycles(200);
      command(CMD_ABORT, OKAY, {label, ": ABORT"});
      wait_idle(label);
      core_cycles(100);
      expect_no_record(label);
      expect_status(4'b1111, 4'b0010, {label, ": STATUS"});

      // Commands while busy, a template packet while tracking
      label = "commands while busy";
      start_frame(base, 1'b1, expected, label, 1'b0);
      push_window(base, 0, 100);
      wait_pix_drained(5000, label);
      command(CMD_START, SLVERR, {label, ": START while a window loads"});
      command(CMD_TPL_LOAD, SLVERR, {label, ": TPL_LOAD while a window loads"});
      reg_write(ADDR_POSE, 32'h1234_5678, SLVERR, {label, ": config write while a window loads"});
      push_window(base, 100, WIN_BEATS - 100);
      wait_pix_drained(WIN_BEATS * 4, label);
      core_cycles(4);
      pix_low_check = 1'b1;
      command(CMD_START, SLVERR, {label, ": START while tracking"});
      command(CMD_TPL_LOAD, SLVERR, {label, ": TPL_LOAD while tracking"});
      taken = pix_taken;
      push_template(base);
      take_record(expected, label);
      check(pix_taken == taken, {label, ": template packet taken while tracking"});
      check_done(label);
      pix_low_check = 1'b0;
      command(CMD_TPL_LOAD, OKAY, {label, ": TPL_LOAD"});
      wait_pix_drained(TPL_BEATS * 10, {label, ": waiting template"});
      wait_status(4'b1010, 4'b0010, 50, {label, ": template valid"});

      // A window packet while idle waits for START
      label = "window while idle";
      write_config(base, 1'b1, label);
      irq_setup(2'b01);
      expected = case_record(base, 1'b1);
      taken = pix_taken;
      push_window(base);
      pix_low_check = 1'b1;
      core_cycles(200);
      check(pix_taken == taken, {label, ": window taken while idle"});
      pix_low_check = 1'b0;
      irq_low_until_done = 1'b1;
      command(CMD_START, OKAY, {label, ": START"});
      finish_frame(expected, label);

      // ABORT after word 0
      label = "ABORT after word 0";
      start_frame(base, 1'b1, expected, label);
      hold_record_at(0, label);
      command(CMD_ABORT, OKAY, {label, ": ABORT"});
      core_cycles(50);
      expect_status(4'b0001, 4'b0001, {label, ": BUSY"});
      res_hold_at = -1;
      take_record(expected, label);
      check_done(label);

      // cfg reset after word 0
      label = "cfg reset after word 0";
      start_frame(base, 1'b1, expected, label);
      hold_word = random_range(0, RECORD_WORDS - 1);
      hold_record_at(hold_word, label);
      reset_pulse(1'b0, 1'b1);
      irq_low_until_done = 1'b0;
      core_cycles(30);
      res_hold_at = -1;
      take_record(expected, label);
      core_cycles(10);
      expect_irq_status(2'b01, {label, ": DONE after the reset"});
      check(irq_now == 1'b0, {label, ": irq high with IRQ_ENABLE at reset value"});

      // cfg reset while irq is high: irq falls with the reset, before any clk_cfg edge
      label = "cfg reset with irq high";
      reg_write(ADDR_IRQ_ENABLE, 32'h1, OKAY, {label, ": IRQ_ENABLE"});
      wait_irq(1'b1, 16, label);
      reset_begin(1'b0, 1'b1);
      @(core_sample);
      check(irq === 1'b0, {label, ": irq still high after rst_cfg_n fell"});
      reset_end();
      expect_irq_status(2'b00, {label, ": IRQ_STATUS"});
      reg_check(ADDR_IRQ_ENABLE, {label, ": IRQ_ENABLE"});
      check(irq_now == 1'b0, {label, ": irq after the reset"});
      expect_status(4'b1111, 4'b0010, {label, ": STATUS"});
      run_frame(base, 1'b1, {label, ": next run"});

      // ENDING BITS AS THE RECORD BEGINS
      // The base case ends on ITER_LIMIT and the other on FEW_SAMPLES, both on a level limit below
      // the reset value, so bits formed from ITER_LIMIT as the record starts would read wrong.
      record_begin_runs(base, {"ending bits of ", case_names[base]});
      record_begin_runs(find_case("drop_used_min_less_l0_last"), "ending bits of drop_used_min_less_l0_last");

      not_converged_commands();
    endtask

    // The last beat of a bad window packet on a chosen clk_core phase
    task bad_window(int beats, bit cfg_phase, string label);
      for (int i = 0; i < beats - 1; i++) pix_push(case_mem[base][window_base(base) + i % WIN_BEATS], 1'b0);
      wait_pix_drained(beats * 4 + 100, label);
      @(core_sample);
      while (edge_is_cfg != cfg_phase) @(core_sample);
      pix_push(case_mem[base][window_base(base) + (beats - 1) % WIN_BEATS], 1'b1);
      wait_pix_drained(100, label);
      if (pix_last_on_cfg) packet_end_phases[1]++;
      else packet_end_phases[0]++;
      note($sformatf("%s: %0d beats, last taken on a %0s edge", label, beats,
                     pix_last_on_cfg ? "clk_cfg" : "clk_core only"));
    endtask

    task test_phases();
      record_t expected;
      longint  taken;
      string   label;
      int      offset;
      logic [31:0] data;
      int skews [3] = '{0, 250, 500};
      ensure_template(base);
      for (int s = 0; s < 3; s++) begin
        for (int p = 0; p < 2; p++) begin
          bit phase;
          phase = p[0];
          @(core_sample);
          skew_ps = skews[s];
          label = $sformatf("skew %0d ps, events on %0s edges", skew_ps, phase ? "clk_cfg" : "odd clk_core");
          write_config(base, 1'b1, label);
          irq_setup(2'b11);
          expected = case_record(base, 1'b1);
          pix_low_check = 1'b0;
          command(CMD_START, OKAY, {label, ": START"});
          // packet error event
          bad_window((s + p) % 2 == 1 ? WIN_BEATS + random_range(1, 9) : random_range(10, 200), phase, label);
          wait_irq(1'b1, 40, {label, ": PKT_ERR interrupt"});
          expect_irq_status(2'b10, {label, ": PKT_ERR"});
          reg_write(ADDR_IRQ_STATUS, 32'h2, OKAY, label);
          wait_irq(1'b0, 16, {label, ": irq after clear"});
          expect_status(4'b1011, 4'b0011, {label, ": run waits for a window"});
          // done event
          irq_low_until_done = 1'b1;
          push_window(base);
          wait_pix_drained(WIN_BEATS * 10, label);
          core_cycles(4);
          pix_low_check = 1'b1;
          hold_record_at(RECORD_WORDS - 1, label);
          @(core_sample);
          // ready rises in the next cycle, so word 10 crosses the edge after that, of this edge's kind
          while (edge_is_cfg != phase) @(core_sample);
          res_hold_at = -1;
          take_record(expected, label);
          if (last_word_on_cfg) record_end_phases[1]++;
          else record_end_phases[0]++;
          note($sformatf("%s: word 10 taken on a %0s edge", label, last_word_on_cfg ? "clk_cfg" : "clk_core only"));
          check_done(label);
          // one START acts once
          taken = pix_taken;
          push_window(base, 0, 8);
          core_cycles(300);
          check(pix_taken == taken, {label, ": a second window taken after one START"});
          expect_no_record({label, ": one START"});
          pix_flush();
        end
      end

      check(packet_end_phases[0] > 0 && packet_end_phases[1] > 0, "bad packets did not end on both phases");
      check(record_end_phases[0] > 0 && record_end_phases[1] > 0, "records did not end on both phases");

      // DONE event against a W1C of DONE in the same clk_cfg cycle: the sweep must see the W1C
      // land both before the event and after it, so one step met it in the same cycle
      skew_ps = random_range(0, 500);
      axi_jitter = 0;
      for (int k = 0; k < 6; k++) begin
        label = $sformatf("DONE and W1C, step %0d", 2 * k - 7);
        start_frame(base, 1'b1, expected, label);
        wait_pix_drained(WIN_BEATS * 10, label);
        hold_record_at(RECORD_WORDS - 1, label);
        irq_low_until_done = 1'b0;
        fork
          begin
            core_cycles(8);
            res_hold_at = -1;
          end
          begin
            core_cycles(8 + 2 * k - 7);
            reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, label);
          end
        join
        take_record(expected, label);
        core_cycles(10);
        reg_read(ADDR_IRQ_STATUS, data, label);
        offset = int'(aw_taken_cycle - record_last_cycle);
        note($sformatf("%s: W1C taken %0d cycles after word 10, DONE reads %0d", label, offset, data[0]));
        if (data[0] === 1'b0) begin
          check(irq_rise_cycle > record_last_cycle, {label, ": DONE event lost to a W1C"});
          w1c_outcomes[0]++;
        end else begin
          w1c_outcomes[1]++;
        end
        reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, label);
        wait_irq(1'b0, 16, label);
      end
      check(w1c_outcomes[0] > 0 && w1c_outcomes[1] > 0, "the W1C sweep did not cross the DONE event");

      not_converged_w1c_edge();
    endtask

    // IRQ_ENABLE turns through DONE, NOT_CONVERGED, and both, from case to case
    task run_case_list(string group);
      logic [2:0] enables [3] = '{3'b001, 3'b100, 3'b101};
      select_cases(group);
      if (selected.size() == 0) fail({"no cases for the run ", group});
      foreach (selected[i]) begin
        ensure_template(selected[i]);
        pix_gap_percent = random_range(0, 20);
        res_ready_percent = random_range(50, 100);
        axi_jitter = 30;
        frame_irq_enable = enables[i % 3];
        run_frame(selected[i], 1'b0, case_names[selected[i]]);
      end
      frame_irq_enable = 3'b001;
    endtask

    task test_axil();
      logic [31:0] data;
      logic [31:0] value;
      logic [3:0]  strb;
      logic [1:0]  write_answer;
      logic [1:0]  read_answer;
      bit          lost;
      logic [9:0]  addr;
      record_t     expected;
      logic [9:0]  unmapped [12] = '{10'h038, 10'h03C, 10'h0FC, 10'h154, 10'h17C, 10'h1D4, 10'h1FC, 10'h254,
                                     10'h27C, 10'h280, 10'h300, 10'h3FC};

      // RESET VALUES
      for (int w = 0; w < 256; w++) if (reg_mapped(10'(w * 4)) && w != 2 && w != 3) reg_check(10'(w * 4), "reset value");
      expect_status(4'b1111, 4'b0000, "STATUS after reset");
      expect_irq_status(2'b00, "IRQ_STATUS after reset");

      // UNMAPPED
      foreach (unmapped[i]) begin
        reg_check(unmapped[i], "unmapped read");
        reg_write(unmapped[i], random32(), SLVERR, "unmapped write");
      end
      for (int i = 0; i < 8; i++) begin
        addr = 10'(random_range(0, 255) * 4);
        if (!reg_mapped(addr)) begin
          reg_check(addr, "unmapped read");
          reg_write(addr, random32(), SLVERR, "unmapped write");
        end
      end
      // The response to a write of a read-only register is not specified, only that nothing changes
      axi_write(ADDR_ID, random32(), 4'hF, write_answer, lost);
      reg_check(ADDR_ID, "ID after a write");
      axi_write(ADDR_STATUS, 32'hF, 4'hF, write_answer, lost);
      expect_status(4'b1111, 4'b0000, "STATUS after a write");

      // CHANNEL ORDER AND STROBES
      for (int i = 0; i < 40; i++) begin
        case (random_range(0, 3))
          0: addr = ADDR_IRQ_ENABLE;
          1: addr = ADDR_ITER_LIMIT + 10'(4 * random_range(0, 8));
          default: addr = hinv_addr(random_range(0, 2), random_range(0, 20));
        endcase
        strb = chance(50) ? 4'hF : 4'(random32());
        case (i % 4)
          0: next_aw_delay = random_range(1, 5);
          1: next_w_delay = random_range(1, 5);
          2: next_b_delay = random_range(1, 8);
          default: ;
        endcase
        reg_write(addr, random32(), OKAY, $sformatf("write %0d", i), strb);
        if (i % 3 == 0) next_r_delay = random_range(1, 8);
        reg_check(addr, $sformatf("read back %0d", i));
      end
      for (int w = 5; w <= 13; w++) reg_check(10'(w * 4), "registers after strobed writes");
      foreach (unmapped[i]) reg_check(ADDR_THRESH_A, "after unmapped writes");

      // WRITE AND READ IN THE SAME CYCLE
      // No channel delay here, so that aw, w and ar are all raised at one clk_cfg edge
      axi_jitter = 0;
      next_aw_delay = 0;
      next_w_delay = 0;
      next_b_delay = 0;
      next_ar_delay = 0;
      next_r_delay = 0;
      for (int i = 0; i < 6; i++) begin
        addr = i % 2 ? ADDR_POSE + 10'(4 * random_range(0, 5)) : hinv_addr(random_range(0, 2), random_range(0, 20));
        value = random32();
        fork
          axi_write(addr, value, 4'hF, write_answer, lost);
          axi_read(addr, data, read_answer, lost);
        join
        check(aw_shown_cycle == w_shown_cycle && aw_shown_cycle == ar_shown_cycle,
              $sformatf("write and read in one cycle: awvalid, wvalid and arvalid rose in clk_cfg cycles %0d, %0d, %0d",
                        aw_shown_cycle, w_shown_cycle, ar_shown_cycle));
        check(aw_taken_cycle < ar_taken_cycle, "write and read in one cycle: the read was taken first");
        check(write_answer === OKAY && read_answer === OKAY, "write and read in one cycle: responses");
        check(data === value, $sformatf("write and read in one cycle: read %h, expected the new value %h", data, value));
        shadow_write(addr, value, 4'hF);
      end
      axi_jitter = 20;

      // A REQUEST WHILE A RESPONSE WAITS
      // Every pairing of a held response (bit 1: read) with a following request (bit 0: read)
      for (int i = 0; i < 8; i++) begin
        bit first_read;
        bit second_read;
        logic [31:0] first_value;
        logic [31:0] second_value;
        logic [31:0] first_data;
        logic [31:0] second_data;
        logic [1:0]  first_resp;
        logic [1:0]  second_resp;
        first_read = i[1];
        second_read = i[0];
        addr = ADDR_POSE + 10'(4 * random_range(0, 5));
        first_value = random32();
        second_value = random32();
        if (first_read) next_r_delay = 8;
        else next_b_delay = 8;
        fork
          if (first_read) axi_read(addr, first_data, first_resp, lost);
          else axi_write(addr, first_value, 4'hF, first_resp, lost);
          begin
            cfg_cycles(5);
            if (second_read) axi_read(addr, second_data, second_resp, lost);
            else axi_write(addr, second_value, 4'hF, second_resp, lost);
          end
        join
        check(first_resp === OKAY && second_resp === OKAY, "request while a response waits: responses");
        if (first_read) check(first_data === shadow[addr[9:2]], "stalled read");
        else shadow_write(addr, first_value, 4'hF);
        if (second_read) check(second_data === shadow[addr[9:2]], "read after a stalled response");
        else shadow_write(addr, second_value, 4'hF);
        reg_check(addr, "request while a response waits");
      end

      // CTRL RULES WITHOUT A TEMPLATE
      command(CMD_START, SLVERR, "START without a template");
      reg_check(ADDR_CTRL, "CTRL reads 0");
      reg_write(ADDR_CTRL, 32'h3, SLVERR, "CTRL with START and TPL_LOAD");
      reg_write(ADDR_CTRL, 32'h6, SLVERR, "CTRL with TPL_LOAD and ABORT");
      reg_write(ADDR_CTRL, 32'h7, SLVERR, "CTRL with three commands");
      reg_write(ADDR_CTRL, 32'h0, SLVERR, "CTRL with no command");
      reg_write(ADDR_CTRL, 32'h2, SLVERR, "TPL_LOAD without strobe 0", 4'hE);
      core_cycles(20);
      expect_status(4'b1111, 4'b0000, "after refused commands");
      reg_write(ADDR_CTRL, 32'hFFFF_FFF8 | (32'h1 << CMD_ABORT), OKAY, "ABORT when idle with unlisted bits");
      expect_status(4'b1111, 4'b0000, "after ABORT when idle");

      // TEMPLATE LOAD RULES
      pix_low_check = 1'b0;
      command(CMD_TPL_LOAD, OKAY, "TPL_LOAD");
      command(CMD_TPL_LOAD, SLVERR, "TPL_LOAD while the template loads");
      command(CMD_START, SLVERR, "START while the template loads");
      wait_status(4'b1010, 4'b1000, 20, "TPL_WAIT");
      reg_write(ADDR_THRESH_T, random32(), OKAY, "config write while the template loads");
      push_template(base);
      wait_pix_drained(TPL_BEATS * 10, "template");
      wait_status(4'b1010, 4'b0010, 50, "template valid");
      template_case = base;
      reg_write(ADDR_CTRL, 32'h1, SLVERR, "START without strobe 0", 4'h2);
      core_cycles(20);
      expect_status(4'b1111, 4'b0010, "after START without strobe 0");

      // CONFIG WRITES WHILE BUSY
      write_config(base, 1'b1, "busy");
      irq_setup(2'b01);
      expected = case_record(base, 1'b1);
      pix_low_check = 1'b0;
      irq_low_until_done = 1'b1;
      command(CMD_START, OKAY, "START");
      reg_write(ADDR_POSE + 10'(4 * random_range(0, 5)), random32(), SLVERR, "config write right after START");
      command(CMD_START, SLVERR, "START right after START");
      push_window(base);
      for (int i = 0; i < 12; i++) begin
        addr = i % 3 == 0 ? ADDR_ITER_LIMIT + 10'(4 * random_range(0, 8)) : hinv_addr(random_range(0, 2), random_range(0, 20));
        reg_write(addr, random32(), SLVERR, "config write while busy", 4'(random32()) | 4'h1);
        reg_check(addr, "config register after a refused write");
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h1, OKAY, "IRQ_ENABLE while busy");
      reg_write(ADDR_IRQ_STATUS, 32'h3, OKAY, "IRQ_STATUS while busy");
      command(CMD_TPL_LOAD, SLVERR, "TPL_LOAD while busy");
      expect_status(4'b0011, 4'b0011, "STATUS while busy");
      finish_frame(expected, "run with refused writes");

      // IRQ_STATUS STROBES
      reg_write(ADDR_IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE");
      run_frame(base, 1'b1, "second run");
      start_frame(base, 1'b1, expected, "W1C strobes");
      irq_low_until_done = 1'b0;
      take_record(expected, "W1C strobes");
      wait_irq(1'b1, 40, "W1C strobes");
      reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, "W1C without strobe 0", 4'hE);
      expect_irq_status(2'b01, "W1C without strobe 0");
      reg_write(ADDR_IRQ_STATUS, 32'h0, OKAY, "W1C of zero");
      expect_irq_status(2'b01, "W1C of zero");
      // The run had no iteration
      expect_irq_bits(3'b101, "NOT_CONVERGED with DONE");
      reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, "NOT_CONVERGED W1C without strobe 0", 4'hE);
      expect_irq_bits(3'b101, "NOT_CONVERGED W1C without strobe 0");
      reg_write(ADDR_IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE PKT_ERR only");
      wait_irq(1'b0, 16, "DONE masked");
      reg_write(ADDR_IRQ_ENABLE, 32'h1, OKAY, "IRQ_ENABLE DONE");
      wait_irq(1'b1, 16, "DONE unmasked");
      reg_write(ADDR_IRQ_STATUS, 32'h1, OKAY, "W1C");
      expect_irq_status(2'b00, "W1C");
      wait_irq(1'b0, 16, "after W1C");
      hold_irq(1'b0, 20, "NOT_CONVERGED masked");
      reg_write(ADDR_IRQ_ENABLE, 32'h4, OKAY, "IRQ_ENABLE NOT_CONVERGED");
      reg_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE NOT_CONVERGED");
      wait_irq(1'b1, 16, "NOT_CONVERGED unmasked");
      reg_write(ADDR_IRQ_STATUS, 32'h3, OKAY, "W1C of DONE and PKT_ERR");
      expect_irq_bits(3'b100, "W1C of DONE and PKT_ERR");
      hold_irq(1'b1, 20, "NOT_CONVERGED unmasked");
      reg_write(ADDR_IRQ_STATUS, 32'h4, OKAY, "W1C of NOT_CONVERGED");
      expect_irq_bits(3'b000, "W1C of NOT_CONVERGED");
      wait_irq(1'b0, 16, "after W1C of NOT_CONVERGED");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, OKAY, "IRQ_ENABLE all");
      reg_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE all");
      reg_write(ADDR_IRQ_ENABLE, 32'h0000_0003, OKAY, "IRQ_ENABLE NOT_CONVERGED off");
      reg_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE NOT_CONVERGED off");

      // CTRL WHILE THE CORE IS NOT READY
      reset_begin(1'b1, 1'b0, 80);
      template_case = -1;
      core_cycles(4);
      expect_status(4'b0100, 4'b0100, "CORE_RESET in core reset");
      command(CMD_ABORT, SLVERR, "ABORT in core reset");
      command(CMD_TPL_LOAD, SLVERR, "TPL_LOAD in core reset");
      reg_write(ADDR_IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE in core reset");
      reg_write(ADDR_POSE, random32(), OKAY, "config write in core reset");
      check(!rst_core_n, "core reset ended before the commands were tried");
      reset_end();
      wait_core_ready("after core reset");
      expect_status(4'b1111, 4'b0000, "after core reset");
      for (int w = 5; w <= 13; w++) reg_check(10'(w * 4), "registers kept in core reset");
      load_template(base);
      run_frame(base, 1'b1, "after core reset");
    endtask

    task test_backpressure();
      record_t expected;
      ensure_template(base);
      pix_gap_percent = 30;
      res_ready_percent = random_range(20, 60);
      run_frame(base, 1'b0, "random res_tready");
      pix_gap_percent = 0;
      for (int i = 0; i < 3; i++) begin
        res_ready_percent = 30 + 30 * i;
        run_frame(base, 1'b1, $sformatf("res_tready %0d%%", res_ready_percent));
      end
      res_ready_percent = 100;

      // res_tready held low at the end of a record
      start_frame(base, 1'b1, expected, "held at word 10");
      hold_record_at(RECORD_WORDS - 1, "held at word 10");
      core_cycles(random_range(100, 400));
      expect_status(4'b0001, 4'b0001, "BUSY while word 10 waits");
      command(CMD_START, SLVERR, "START while word 10 waits");
      command(CMD_TPL_LOAD, SLVERR, "TPL_LOAD while word 10 waits");
      reg_write(ADDR_THRESH_A, random32(), SLVERR, "config write while word 10 waits");
      core_cycles(random_range(10, 100));
      check(res_tvalid === 1'b1, "res_tvalid dropped while word 10 waits");
      res_hold_at = -1;
      take_record(expected, "held at word 10");
      check_done("held at word 10");
      reg_check(ADDR_THRESH_A, "after the refused write");

      // held before word 0
      start_frame(base, 1'b1, expected, "held at word 0");
      hold_record_at(0, "held at word 0");
      core_cycles(random_range(50, 300));
      res_ready_percent = 50;
      res_hold_at = -1;
      take_record(expected, "held at word 0");
      check_done("held at word 0");
      res_ready_percent = 100;
    endtask

    task test_xcheck();
      ensure_template(base);
      run_frame(base, 1'b1, "xcheck");
    endtask

  endclass

  Bench bench;

  // WATCHDOG
  real watchdog_us = 5000.0;

  initial begin : watchdog
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    finish_run();
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_option));
    // SplitMix64 of the seed, so that neighbouring seeds start far apart
    rng_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    rng_state = (rng_state ^ (rng_state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    rng_state = (rng_state ^ (rng_state >> 27)) * 64'h94D0_49BB_1331_11EB;
    rng_state = rng_state ^ (rng_state >> 31);
    if (rng_state == 0) rng_state = 64'h2545_f491_4f6c_dd1d;
    period_ps = int'(period_ns * 1000.0);
    func_period_ps = period_ps;
    case (random_range(0, 3))
      0: skew_ps = 0;
      1: skew_ps = 500;
      default: skew_ps = random_range(1, 499);
    endcase
    void'($value$plusargs("skew_ps=%d", skew_ps));
    note($sformatf("test %s seed %0d clk_core %0d ps clk_cfg skew %0d ps", test_name, seed, period_ps, skew_ps));
    shadow_reset();
    axi_jitter = 20;
    bench = new;
    bench.read_index();
    bench.find_base_case();

    // POWER-ON RESET
    // A falling edge, so the asynchronous resets act before the first clock edge
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #4;
    clocks_on = 1'b1;
    bench.core_cycles(RESET_CYCLES + 2);
    @(core_drive);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_x_check = 1'b1;
    cfg_x_check = 1'b1;
    bench.wait_core_ready("power-on");
    res_ready_percent = 100;

    if (base < 0 && test_name != "xcheck") fail("no case to run");
    else case (test_name)
      "workload": bench.test_workload();
      "shift": bench.test_shift();
      "resets": bench.test_resets();
      "meet": bench.test_meet();
      "phases": bench.test_phases();
      "edges": bench.run_case_list("edges");
      "ncc": bench.run_case_list("ncc");
      "tracking": begin
        bench.run_case_list("tracking");
        bench.not_converged_endings();
      end
      "axil": bench.test_axil();
      "backpressure": bench.test_backpressure();
      "xcheck": bench.test_xcheck();
      default: fail({"unknown test ", test_name});
    endcase
    bench.core_cycles(20);
    bench.expect_no_record("end of run");
    finish_run();
  end

endmodule
