// Unit bench of the sequencer, with simple models of the units around it.
module vtt_sequencer_tb;
  import vtt_pkg::*;

  localparam int UPDATE_CYCLES = 53;
  localparam int TIMEOUT = 40000;
  localparam int RANDOM_RUNS = 60;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [2:0]             cmd_toggle;
  logic                   cfg_ready;
  logic [2:0][7:0]        iter_limit = '0;
  logic [2:0]             cmd_seen;
  logic                   core_ready;
  logic                   busy;
  logic                   tpl_valid;
  logic                   tpl_wait;
  logic                   pkt_error_event;
  pix_mode_t              pix_mode;
  logic                   pix_drop;
  logic                   pkt_done = 1'b0;
  logic                   pkt_good = 1'b0;
  logic                   pyramid_busy = 1'b0;
  logic                   ncc_start;
  logic                   ncc_done = 1'b0;
  logic                   ncc_valid = 1'b0;
  logic signed [4:0]      ncc_dx = '0;
  logic signed [4:0]      ncc_dy = '0;
  logic [1:0]             level;
  logic                   lk_start;
  logic [LANES-1:0]       lane_done = '0;
  logic [LANES-1:0][10:0] lane_dropped = '0;
  logic                   pose_load;
  logic                   update_start;
  logic                   update_done = 1'b0;
  logic                   update_converged = 1'b0;
  logic                   record_start;
  logic                   record_begun = 1'b0;
  logic                   record_done = 1'b0;
  logic [31:0]            record_status;
  logic [31:0]            record_iterations;
  logic [31:0]            record_dropped;

  vtt_sequencer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cmd_toggle        (cmd_toggle),
    .cfg_ready         (cfg_ready),
    .iter_limit        (iter_limit),
    .cmd_seen          (cmd_seen),
    .core_ready        (core_ready),
    .busy              (busy),
    .tpl_valid         (tpl_valid),
    .tpl_wait          (tpl_wait),
    .pkt_error_event   (pkt_error_event),
    .pix_mode          (pix_mode),
    .pix_drop          (pix_drop),
    .pkt_done          (pkt_done),
    .pkt_good          (pkt_good),
    .pyramid_busy      (pyramid_busy),
    .ncc_start         (ncc_start),
    .ncc_done          (ncc_done),
    .ncc_valid         (ncc_valid),
    .ncc_dx            (ncc_dx),
    .ncc_dy            (ncc_dy),
    .level             (level),
    .lk_start          (lk_start),
    .lane_done         (lane_done),
    .lane_dropped      (lane_dropped),
    .pose_load         (pose_load),
    .update_start      (update_start),
    .update_done       (update_done),
    .update_converged  (update_converged),
    .record_start      (record_start),
    .record_begun      (record_begun),
    .record_done       (record_done),
    .record_status     (record_status),
    .record_iterations (record_iterations),
    .record_dropped    (record_dropped)
  );

  always #5 clk = !clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // CFG SIDE
  // clk_cfg is clk divided by 2: the register flops move on every second edge.
  logic       cfg_phase = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [2:0] request = '0;

  always @(posedge clk) begin
    cfg_phase <= !cfg_phase;
    if (cfg_phase) begin
      if (!cfg_rst_n) begin
        cmd_toggle <= '0;
        cfg_ready <= 1'b0;
      end else begin
        cmd_toggle <= cmd_toggle ^ request;
        cfg_ready <= 1'b1;
      end
    end
  end

  task automatic command(int which);
    @(negedge clk);
    while (!cfg_phase) begin
      @(negedge clk);
    end
    request[which] = 1'b1;
    @(negedge clk);
    request = '0;
  endtask

  task automatic wait_taken();
    int cycles;
    cycles = 0;
    while (cmd_seen !== cmd_toggle && cycles < 10) begin
      @(negedge clk);
      cycles++;
    end
    if (cmd_seen !== cmd_toggle) begin
      fail("command not taken");
    end
  endtask

  task automatic cfg_reset(int cycles);
    @(negedge clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    cfg_rst_n = 1'b1;
  endtask

  // An abort whose toggle, or a cfg reset whose cfg_ready, lands at the next cfg edge
  task automatic abort_now(logic by_reset);
    if (by_reset) begin
      cfg_rst_n = 1'b0;
      repeat (8) @(negedge clk);
      cfg_rst_n = 1'b1;
    end else begin
      request[CMD_ABORT] = 1'b1;
      @(cmd_toggle);
      request = '0;
    end
  endtask

  // Flops read by the register side take the core reset at a clock edge only
  task automatic core_reset(int cycles);
    logic [7:0] crossing;
    @(negedge clk);
    crossing = {cmd_seen, core_ready, busy, tpl_valid, tpl_wait, pkt_error_event};
    rst_n = 1'b0;
    #1;
    if ({cmd_seen, core_ready, busy, tpl_valid, tpl_wait, pkt_error_event} !== crossing) begin
      fail("a flop read by the register side changed between clock edges");
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // REGISTER SIDE
  // The register file takes the interrupt events on clk_cfg, which rises at the clk edges at
  // which the cfg model above moves. Its commands are left unused.
  logic        clk_cfg = 1'b1;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = ADDR_IRQ_STATUS;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        irq;

  always @(posedge clk) begin
    clk_cfg = !clk_cfg;
  end

  vtt_regs u_regs (
    .clk_group        ({4{clk_cfg}}),
    .rst_n            (cfg_rst_n),
    .scan_en          (1'b0),
    .reg_write        (reg_write),
    .reg_read         (1'b0),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (4'hF),
    .reg_error        (),
    .reg_rdata        (reg_rdata),
    .cmd_toggle       (),
    .cfg_ready        (),
    .pose             (),
    .iter_limit       (),
    .thresh_a         (),
    .thresh_t         (),
    .hinv             (),
    .cmd_seen         (cmd_seen),
    .core_ready       (core_ready),
    .core_busy        (busy),
    .tpl_valid        (tpl_valid),
    .tpl_wait         (tpl_wait),
    .done_event       (1'b0),
    .record_converged (record_status[0]),
    .pkt_error_event  (pkt_error_event),
    .irq              (irq)
  );

  // event_samples counts the clk_cfg edges that see the event, and status_time is the edge
  // at which IRQ_STATUS first reads set after it was cleared
  int  event_samples = 0;
  time status_time = 0;

  always @(posedge clk_cfg) begin
    if (pkt_error_event) begin
      event_samples++;
    end
    #1;
    if (status_time == 0 && u_regs.irq_status != 3'b000) begin
      status_time = $time - 1;
    end
  end

  // A write is taken at the clk_cfg edge that follows the negedge it is raised at
  task automatic register_write(logic [9:0] address, logic [31:0] data);
    @(negedge clk);
    while (clk_cfg) begin
      @(negedge clk);
    end
    reg_addr = address;
    reg_wdata = data;
    reg_write = 1'b1;
    @(negedge clk);
    reg_write = 1'b0;
    reg_addr = ADDR_IRQ_STATUS;
  endtask

  task automatic clear_interrupts(logic [31:0] enable);
    register_write(ADDR_IRQ_STATUS, 32'h7);
    register_write(ADDR_IRQ_ENABLE, enable);
    repeat (2) @(negedge clk);
    if (reg_rdata[2:0] != 3'b000 || irq) fail("IRQ_STATUS not cleared");
    event_samples = 0;
    status_time = 0;
  endtask

  // EVENT LOG
  string events [$];
  logic  error_in_1 = 1'b0;
  logic  error_in_2 = 1'b0;

  // A discarded packet holds pkt_error_event for the two cycles after pkt_done, the second
  // also through a core reset, and none begins in reset
  always @(posedge clk) begin
    error_in_1 <= rst_n && pkt_done && !pkt_good && pix_mode != PIX_NONE;
    error_in_2 <= error_in_1;
  end

  always @(negedge clk) begin
    if (ncc_start) events.push_back("ncc_start");
    if (pose_load) events.push_back("pose_load");
    if (lk_start) events.push_back($sformatf("lk_start %0d", level));
    if (update_start) events.push_back("update_start");
    if (record_start) events.push_back("record_start");
    if (pix_drop) events.push_back("pix_drop");
    if (pkt_error_event && error_in_1) events.push_back("packet_error");

    if (pkt_error_event !== (error_in_1 || error_in_2)) begin
      fail($sformatf("pkt_error_event %b, expected %b", pkt_error_event, error_in_1 || error_in_2));
    end
    if (busy === 1'bx || core_ready === 1'bx || tpl_valid === 1'bx || tpl_wait === 1'bx) begin
      if (rst_n && cfg_rst_n) fail("unknown status");
    end
  end

  task automatic expect_events(string expected [$], string what);
    if (events.size() != expected.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", what, events.size(), expected.size()));
      foreach (events[i]) $display("  got %s", events[i]);
      foreach (expected[i]) $display("  expected %s", expected[i]);
    end else begin
      foreach (expected[i]) begin
        if (events[i] != expected[i]) begin
          fail($sformatf("%s: event %0d is %s, expected %s", what, i, events[i], expected[i]));
        end
      end
    end
    events.delete();
  endtask

  // Which state an abort or a cfg reset met
  string abort_state = "";
  logic  abort_with_record_start = 1'b0;
  logic  cfg_ready_before = 1'b0;

  always @(negedge clk) begin
    if (dut.taken[CMD_ABORT] || (cfg_ready_before && !cfg_ready)) begin
      abort_state = dut.state.name();
      abort_with_record_start = record_start;
    end
    cfg_ready_before = cfg_ready;
  end

  // NEIGHBOUR MODELS
  int               ncc_delay = 30;
  logic             next_ncc_valid = 1'b0;
  logic signed [4:0] next_ncc_dx = '0;
  logic signed [4:0] next_ncc_dy = '0;
  int               pyramid_cycles = 5;
  int               lane_delay [LANES];
  int               lane_delay_min = 3;
  logic             update_outcomes [$];
  logic [LANES-1:0][10:0] lane_plans [$];
  int               dropped_sum = 0;
  int               record_cycles = 11;
  int               window_gap = 5;

  // SAMPLES USED
  // Sample counts are worked out here rather than taken from the package, so that the
  // reference does not share the sequencer's arithmetic.
  typedef enum {DROP_RANDOM, DROP_NONE, DROP_ALL, DROP_TO_MIN, DROP_BELOW_MIN, DROP_ABOVE_MIN} drop_t;

  function automatic int template_samples(int lvl);
    return (TPL_SIZE >> lvl) * (TPL_SIZE >> lvl);
  endfunction

  function automatic int min_used(int lvl);
    return template_samples(lvl) / 4;
  endfunction

  function automatic int lane_share(int lane, int lvl);
    return lane_rows(lane, lvl) * (TPL_SIZE >> lvl);
  endfunction

  function automatic int sum_dropped(logic [LANES-1:0][10:0] dropped);
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += int'(dropped[lane]);
    return total;
  endfunction

  // Spread a total over the lanes at random, each within its own share
  function automatic logic [LANES-1:0][10:0] split_dropped(int total, int lvl);
    logic [LANES-1:0][10:0] dropped;
    int left;
    int room_after;
    int low;
    int high;
    left = total;
    for (int lane = 0; lane < LANES; lane++) begin
      room_after = 0;
      for (int other = lane + 1; other < LANES; other++) room_after += lane_share(other, lvl);
      low = left > room_after ? left - room_after : 0;
      high = left < lane_share(lane, lvl) ? left : lane_share(lane, lvl);
      dropped[lane] = 11'($urandom_range(low, high));
      left -= int'(dropped[lane]);
    end
    return dropped;
  endfunction

  function automatic logic [LANES-1:0][10:0] pick_dropped(drop_t kind, int lvl);
    logic [LANES-1:0][10:0] dropped;
    case (kind)
      DROP_NONE: dropped = split_dropped(0, lvl);
      DROP_ALL: dropped = split_dropped(template_samples(lvl), lvl);
      DROP_TO_MIN: dropped = split_dropped(template_samples(lvl) - min_used(lvl), lvl);
      DROP_BELOW_MIN: dropped = split_dropped(template_samples(lvl) - min_used(lvl) + 1, lvl);
      DROP_ABOVE_MIN: dropped = split_dropped(template_samples(lvl) - min_used(lvl) - 1, lvl);
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          dropped[lane] = 11'($urandom_range(0, lane_share(lane, lvl)));
        end
      end
    endcase
    return dropped;
  endfunction

  function automatic drop_t mixed_drop();
    case ($urandom_range(0, 9))
      4: return DROP_NONE;
      5: return DROP_ALL;
      6, 7: return DROP_TO_MIN;
      8: return DROP_BELOW_MIN;
      9: return DROP_ABOVE_MIN;
      default: return DROP_RANDOM;
    endcase
  endfunction

  task automatic wait_cycles(int cycles);
    for (int i = 0; i < cycles && rst_n; i++) begin
      @(negedge clk);
    end
  endtask

  initial begin : ncc_model
    forever begin
      @(negedge clk);
      if (ncc_start) begin
        ncc_valid = 1'b0;
        ncc_dx = '0;
        ncc_dy = '0;
        wait_cycles(ncc_delay);
        if (rst_n) begin
          ncc_valid = next_ncc_valid;
          ncc_dx = next_ncc_valid ? next_ncc_dx : 5'sd0;
          ncc_dy = next_ncc_valid ? next_ncc_dy : 5'sd0;
          ncc_done = 1'b1;
          @(negedge clk);
          ncc_done = 1'b0;
        end
      end
    end
  end

  initial begin : lane_model
    int longest;
    logic [LANES-1:0][10:0] dropped_next;
    forever begin
      @(negedge clk);
      if (lk_start) begin
        lane_dropped = '0;
        longest = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_delay[lane] = $urandom_range(lane_delay_min, lane_delay_min + 37);
          if (lane_delay[lane] > longest) longest = lane_delay[lane];
        end
        if (lane_plans.size() != 0) begin
          dropped_next = lane_plans.pop_front();
        end else begin
          dropped_next = pick_dropped(DROP_RANDOM, int'(level));
        end
        for (int cycle = 1; cycle <= longest && rst_n; cycle++) begin
          @(negedge clk);
          for (int lane = 0; lane < LANES; lane++) begin
            lane_done[lane] = cycle == lane_delay[lane];
            if (cycle == lane_delay[lane]) begin
              lane_dropped[lane] = dropped_next[lane];
            end
          end
        end
        @(negedge clk);
        lane_done = '0;
      end
    end
  end

  // An abort or cfg reset that the register side applies at the edge that ends the last update,
  // so that the core first sees it in the record's first cycle. The cfg reset also puts the
  // iteration limits back to their reset values. They change at the negative edge after, since
  // a change at the same edge would race the sequencer's own flops in this bench.
  logic abort_at_done = 1'b0;
  logic abort_at_done_by_reset = 1'b0;
  event record_start_abort;

  initial begin : record_start_injector
    forever begin
      @(record_start_abort);
      if (abort_at_done_by_reset) begin
        cfg_rst_n = 1'b0;
        @(negedge clk);
        iter_limit = 24'h08_08_08;
        repeat (7) @(negedge clk);
        cfg_rst_n = 1'b1;
      end else begin
        request[CMD_ABORT] = 1'b1;
        @(cmd_toggle);
        request = '0;
      end
    end
  end

  initial begin : update_model
    forever begin
      @(negedge clk);
      if (update_start) begin
        // The sums are final when update_start comes
        for (int lane = 0; lane < LANES; lane++) begin
          dropped_sum += int'(lane_dropped[lane]);
        end
        wait_cycles(UPDATE_CYCLES - 1);
        if (rst_n) begin
          if (abort_at_done) begin
            while (!cfg_phase) @(negedge clk);
            abort_at_done = 1'b0;
            ->record_start_abort;
          end
          update_done = 1'b1;
          if (update_outcomes.size() != 0) begin
            update_converged = update_outcomes.pop_front();
          end else begin
            update_converged = 1'($urandom);
          end
          @(negedge clk);
          update_done = 1'b0;
          update_converged = 1'bx;
        end
      end
    end
  end

  logic [31:0] captured_status;
  logic [31:0] captured_iterations;
  logic [31:0] captured_dropped;
  int          records_sent = 0;

  initial begin : result_model
    forever begin
      @(negedge clk);
      if (record_start) begin
        captured_status = record_status;
        captured_iterations = record_iterations;
        captured_dropped = record_dropped;
        @(negedge clk);
        record_begun = 1'b1;
        for (int word = 0; word < record_cycles && rst_n; word++) begin
          if (record_status !== captured_status || record_iterations !== captured_iterations ||
              record_dropped !== captured_dropped) begin
            fail("record fields moved while sent");
          end
          @(negedge clk);
        end
        if (rst_n) begin
          if (!busy) fail("not busy while the record is sent");
          record_done = 1'b1;
          record_begun = 1'b0;
          records_sent++;
          @(negedge clk);
          record_done = 1'b0;
          if (busy && rst_n) fail("busy after the last record word");
        end
        record_begun = 1'b0;
      end
    end
  end

  always @(negedge rst_n) begin
    ncc_done = 1'b0;
    update_done = 1'b0;
    lane_done = '0;
    record_done = 1'b0;
    record_begun = 1'b0;
    pyramid_busy = 1'b0;
  end

  // Commands the register side would refuse, sent while the core is busy
  logic inject_in_window = 1'b0;
  logic inject_at_level_1 = 1'b0;

  initial begin : injector
    forever begin
      @(negedge clk);
      if (inject_in_window && busy) begin
        command(CMD_START);
        inject_in_window = 1'b0;
      end
      if (inject_at_level_1 && lk_start && level == 2'd1) begin
        command(CMD_START);
        command(CMD_TPL_LOAD);
        inject_at_level_1 = 1'b0;
      end
    end
  end

  // PACKETS
  task automatic packet(pix_mode_t mode, logic good);
    @(negedge clk);
    if (pix_mode != mode) begin
      fail($sformatf("pix_mode %s at the end of a packet, expected %s", pix_mode.name(), mode.name()));
    end
    pkt_done = 1'b1;
    pkt_good = good;
    @(negedge clk);
    pkt_done = 1'b0;
    pkt_good = 1'b0;
    if (mode == PIX_WINDOW && good) begin
      pyramid_busy = 1'b1;
      repeat (pyramid_cycles) begin
        if (pix_mode != PIX_NONE) fail("window still expected after a good window");
        @(negedge clk);
      end
      pyramid_busy = 1'b0;
    end
  endtask

  task automatic wait_for_idle(string what);
    int cycles;
    cycles = 0;
    while ((busy || tpl_wait) && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (busy || tpl_wait) begin
      fail($sformatf("%s: core did not return to idle", what));
    end
  endtask

  task automatic wait_event(string name);
    int cycles;
    int found;
    cycles = 0;
    found = 0;
    while (found == 0 && cycles < TIMEOUT) begin
      @(negedge clk);
      foreach (events[i]) begin
        if (events[i] == name) found = 1;
      end
      cycles++;
    end
    if (found == 0) begin
      fail($sformatf("no %s", name));
    end
  endtask

  task automatic load_template(logic good);
    string expected [$];
    command(CMD_TPL_LOAD);
    wait_taken();
    @(negedge clk);
    if (!tpl_wait || tpl_valid) fail("template load not under way");
    if (busy) fail("busy during a template load");
    packet(PIX_TEMPLATE, good);
    @(negedge clk);
    if (tpl_wait) fail("tpl_wait after the template packet");
    if (tpl_valid !== good) fail("tpl_valid does not follow the template packet");
    repeat (3) @(negedge clk);
    if (!good) expected.push_back("packet_error");
    expect_events(expected, "template load");
  endtask

  // RUNS
  int record_number = 0;
  int early_ends = 0;
  int endings [4] = '{0, 0, 0, 0};   // converged, few samples, limit, no iteration

  // Test outcomes and drops for the next run's first iterations, in order
  logic  test_script [$];
  drop_t drop_script [$];

  task automatic script(logic test, drop_t kind, int times = 1);
    repeat (times) begin
      test_script.push_back(test);
      drop_script.push_back(kind);
    end
  endtask

  // One run from START to the record, checked against the expected level loop
  task automatic tracking_run(logic [2:0][7:0] limits, int bad_windows, string what, int converge_odds = 4);
    string       expected [$];
    logic        outcomes [$];
    logic [LANES-1:0][10:0] plans [$];
    logic [LANES-1:0][10:0] dropped;
    drop_t       kind;
    logic [7:0]  count [3];
    logic        converged;
    logic        few_samples;
    logic        limit_reached;
    logic        decision;
    logic        ended;
    int          used;
    int          expected_dropped;
    logic [31:0] expected_status;
    logic [31:0] expected_iterations;

    iter_limit = limits;
    next_ncc_valid = 1'($urandom);
    next_ncc_dx = 5'($signed($urandom_range(0, 16)) - 8);
    next_ncc_dy = 5'($signed($urandom_range(0, 16)) - 8);
    ncc_delay = $urandom_range(5, 60);
    pyramid_cycles = $urandom_range(1, 12);
    record_cycles = $urandom_range(11, 25);

    for (int i = 0; i < bad_windows; i++) expected.push_back("packet_error");
    expected.push_back("ncc_start");
    expected.push_back("pose_load");
    // An iteration that passes the test with too few samples used ends the run
    converged = 1'b0;
    few_samples = 1'b0;
    limit_reached = 1'b0;
    ended = 1'b0;
    expected_dropped = 0;
    for (int l = 2; l >= 0; l--) begin
      count[l] = 0;
      while (!ended && count[l] < limits[l]) begin
        if (test_script.size() != 0) begin
          decision = test_script.pop_front();
          kind = drop_script.pop_front();
        end else begin
          decision = converge_odds != 0 && $urandom_range(1, converge_odds) == 1;
          kind = mixed_drop();
        end
        dropped = pick_dropped(kind, l);
        used = template_samples(l) - sum_dropped(dropped);
        outcomes.push_back(decision);
        plans.push_back(dropped);
        expected.push_back($sformatf("lk_start %0d", l));
        expected.push_back("update_start");
        count[l]++;
        expected_dropped += sum_dropped(dropped);
        converged = decision && used >= min_used(l);
        few_samples = decision && !converged;
        limit_reached = !decision && count[l] == limits[l];
        if (decision && !converged) begin
          ended = 1'b1;
          early_ends++;
          what = $sformatf("%s (ends at level %0d, %0d used)", what, l, used);
        end
        if (decision) break;
      end
    end
    expected.push_back("record_start");
    if (test_script.size() != 0) fail($sformatf("%s: %0d scripted iterations not run", what, test_script.size()));
    test_script.delete();
    drop_script.delete();
    update_outcomes = outcomes;
    lane_plans = plans;
    dropped_sum = 0;

    command(CMD_START);
    wait_taken();
    @(negedge clk);
    if (!busy) fail($sformatf("%s: not busy after START", what));
    for (int i = 0; i < bad_windows; i++) begin
      repeat ($urandom_range(0, window_gap)) @(negedge clk);
      packet(PIX_WINDOW, 1'b0);
    end
    repeat ($urandom_range(0, window_gap)) @(negedge clk);
    packet(PIX_WINDOW, 1'b1);
    wait_event("record_start");
    wait_for_idle(what);
    repeat (2) @(negedge clk);
    expect_events(expected, what);

    expected_status = {8'($signed(next_ncc_valid ? next_ncc_dy : 5'sd0)),
                       8'($signed(next_ncc_valid ? next_ncc_dx : 5'sd0)),
                       8'(record_number), 4'd0, limit_reached, few_samples, next_ncc_valid, converged};
    expected_iterations = {8'd0, count[0], count[1], count[2]};
    if (captured_status !== expected_status) begin
      fail($sformatf("%s: record word 0 %h expected %h", what, captured_status, expected_status));
    end
    if (captured_iterations !== expected_iterations) begin
      fail($sformatf("%s: record word 1 %h expected %h", what, captured_iterations, expected_iterations));
    end
    if (converged) endings[0]++;
    else if (few_samples) endings[1]++;
    else if (limit_reached) endings[2]++;
    else endings[3]++;
    if (captured_dropped !== 32'(dropped_sum)) begin
      fail($sformatf("%s: record word 10 %0d expected %0d", what, captured_dropped, dropped_sum));
    end
    if (captured_dropped !== 32'(expected_dropped)) begin
      fail($sformatf("%s: record word 10 %0d, the planned drops total %0d", what, captured_dropped,
                     expected_dropped));
    end
    if (update_outcomes.size() != 0) fail($sformatf("%s: %0d updates short", what, update_outcomes.size()));
    if (lane_plans.size() != 0) fail($sformatf("%s: %0d lane iterations short", what, lane_plans.size()));
    record_number++;
  endtask

  // Abort or cfg reset in the named state, then check the run ends cleanly
  task automatic aborted_run(string state_name, logic by_reset);
    string what;
    string expected [$];
    string landed;
    logic  record_expected;
    logic  at_record_start;
    logic [3:0] expected_ending;
    int    records_before;

    what = {by_reset ? string'("cfg reset") : string'("abort"), " in ", state_name};
    at_record_start = state_name == "RECORD_START" || state_name == "RECORD_START_FEW";
    iter_limit = state_name == "LEVEL" ? 24'h03_00_00 : 24'h02_02_02;
    if (at_record_start) begin
      iter_limit = '0;
      iter_limit[0] = 8'd1;
    end
    ncc_delay = 40;
    lane_delay_min = 25;
    pyramid_cycles = state_name == "WINDOW_TAKEN" ? 40 : 3;
    record_cycles = 20;
    update_outcomes.delete();
    lane_plans.delete();
    for (int i = 0; i < 8; i++) update_outcomes.push_back(1'b0);
    // Ending bits as in word 0: every test fails, so the run ends on the limit, but for the one
    // level-0 iteration of RECORD_START_FEW, which passes the test with every sample dropped
    expected_ending = 4'b1000;
    if (state_name == "RECORD_START_FEW") begin
      update_outcomes.delete();
      update_outcomes.push_back(1'b1);
      lane_plans.push_back(pick_dropped(DROP_ALL, 0));
      expected_ending = 4'b0100;
    end
    records_before = records_sent;
    record_expected = 1'b0;
    abort_state = "";

    if (state_name == "TEMPLATE") begin
      command(CMD_TPL_LOAD);
      wait_taken();
      abort_now(by_reset);
      expected.push_back("pix_drop");
    end else begin
      command(CMD_START);
      wait_taken();
      case (state_name)
        "WINDOW": begin
          abort_now(by_reset);
          expected.push_back("pix_drop");
        end
        "WINDOW_TAKEN": begin
          fork
            packet(PIX_WINDOW, 1'b1);
          join_none
          repeat (10) @(negedge clk);
          abort_now(by_reset);
        end
        "SEARCH": begin
          packet(PIX_WINDOW, 1'b1);
          wait_event("ncc_start");
          abort_now(by_reset);
          expected.push_back("ncc_start");
        end
        "LEVEL": begin
          // Levels 2 and 1 are skipped, so LEVEL lasts three cycles from ncc_done
          packet(PIX_WINDOW, 1'b1);
          @(posedge ncc_done);
          abort_now(by_reset);
          expected.push_back("ncc_start");
          expected.push_back("pose_load");
        end
        "TRACK": begin
          packet(PIX_WINDOW, 1'b1);
          wait_event("lk_start 2");
          abort_now(by_reset);
          expected.push_back("ncc_start");
          expected.push_back("pose_load");
          expected.push_back("lk_start 2");
        end
        "UPDATE": begin
          packet(PIX_WINDOW, 1'b1);
          wait_event("update_start");
          repeat (10) @(negedge clk);
          abort_now(by_reset);
          expected.push_back("ncc_start");
          expected.push_back("pose_load");
          expected.push_back("lk_start 2");
          expected.push_back("update_start");
        end
        "RECORD_START", "RECORD_START_FEW": begin
          abort_at_done = 1'b1;
          abort_at_done_by_reset = by_reset;
          packet(PIX_WINDOW, 1'b1);
          wait_event("record_start");
          record_expected = 1'b1;
          expected = events;
        end
        default: begin
          packet(PIX_WINDOW, 1'b1);
          wait_event("record_start");
          abort_now(by_reset);
          record_expected = 1'b1;
          expected = events;
        end
      endcase
    end

    repeat (3) @(negedge clk);
    if (state_name == "WINDOW_TAKEN") landed = "WINDOW";
    else if (at_record_start) landed = "RECORD";
    else landed = state_name;
    if (abort_state != landed) begin
      fail($sformatf("%s: landed in %s", what, abort_state));
    end
    if (at_record_start && !abort_with_record_start) begin
      fail($sformatf("%s: landed after the record's first cycle", what));
    end

    wait_for_idle(what);
    if (by_reset) begin
      while (!core_ready) @(negedge clk);
    end
    repeat (60) @(negedge clk);
    expect_events(expected, what);
    if (record_expected) begin
      if (records_sent != records_before + 1) fail($sformatf("%s: record not finished", what));
      if ({captured_status[3:2], captured_status[0]} !== {expected_ending[3:2], expected_ending[0]}) begin
        fail($sformatf("%s: record word 0 %h, ending bits expected %b", what, captured_status, expected_ending));
      end
      record_number++;
    end else if (records_sent != records_before) begin
      fail($sformatf("%s: a record was sent", what));
    end
    if (busy || tpl_wait) fail($sformatf("%s: not idle", what));
    if (state_name == "TEMPLATE" && tpl_valid) fail("template valid after an aborted load");
    lane_delay_min = 3;
    update_outcomes.delete();
    lane_plans.delete();
  endtask

  // The core must stay idle and create no command after a reset
  task automatic check_quiet(string what);
    repeat (40) begin
      @(negedge clk);
      if (busy || tpl_wait) fail($sformatf("%s: a command was created", what));
      if (core_ready && cmd_seen !== cmd_toggle) fail($sformatf("%s: cmd_seen differs from cmd_toggle", what));
    end
    if (!core_ready) fail($sformatf("%s: core not ready", what));
    if (events.size() != 0) begin
      fail($sformatf("%s: %0d events, the first %s", what, events.size(), events[0]));
      events.delete();
    end
  endtask

  // core_ready rises one cycle after the core first sees both domains out of reset
  task automatic check_ready_after_release(string what);
    while (!rst_n || !cfg_ready) begin
      @(negedge clk);
    end
    if (core_ready) fail($sformatf("%s: core ready before the copy cycle", what));
    @(negedge clk);
    if (!core_ready) fail($sformatf("%s: core not ready after the copy cycle", what));
    if (cmd_seen !== cmd_toggle) fail($sformatf("%s: toggles not copied", what));
  endtask

  // Bring the toggles to a pattern with commands that leave the template valid
  task automatic set_toggles(logic [2:0] pattern);
    string expected [$];
    if (cmd_toggle[CMD_START] != pattern[CMD_START]) begin
      command(CMD_START);
      wait_taken();
      command(CMD_ABORT);
      wait_taken();
      repeat (4) @(negedge clk);
      expected.push_back("pix_drop");
      expect_events(expected, "toggle setting");
      expected.delete();
    end
    if (cmd_toggle[CMD_TPL_LOAD] != pattern[CMD_TPL_LOAD]) begin
      load_template(1'b1);
    end
    if (cmd_toggle[CMD_ABORT] != pattern[CMD_ABORT]) begin
      command(CMD_ABORT);
      wait_taken();
    end
    repeat (4) @(negedge clk);
    expect_events(expected, "toggle setting");
    if (cmd_toggle !== pattern || !tpl_valid) fail("toggles not set");
  endtask

  // CORE RESET IN A PACKET ERROR
  // A discarded packet ends in the cycle before edge S, which begins the event, on a clk_cfg
  // edge or between two. The core reset is asserted 2 ns after edge S + reset_cycle and held
  // for 8 cycles (none if negative). A window case needs the reset, which ends its run.
  task automatic packet_error_case(pix_mode_t mode, logic on_cfg_edge, int reset_cycle);
    string      what;
    string      expected [$];
    time        event_edge;
    time        expected_time;

    what = $sformatf("%s packet error begun %s a clk_cfg edge, %s",
                     mode == PIX_TEMPLATE ? string'("template") : string'("window"),
                     on_cfg_edge ? string'("on") : string'("off"),
                     reset_cycle < 0 ? string'("no reset") : $sformatf("core reset in event cycle %0d", reset_cycle + 1));
    if (mode == PIX_WINDOW && !tpl_valid) begin
      load_template(1'b1);
    end
    clear_interrupts(32'h2);
    command(mode == PIX_TEMPLATE ? CMD_TPL_LOAD : CMD_START);
    wait_taken();

    // At a negedge the next edge raises clk_cfg when clk_cfg is low
    @(negedge clk);
    while (clk_cfg != !on_cfg_edge) begin
      @(negedge clk);
    end
    if (pix_mode != mode) fail($sformatf("%s: pix_mode %s", what, pix_mode.name()));
    pkt_done = 1'b1;
    pkt_good = 1'b0;
    @(posedge clk);
    event_edge = $time;

    fork
      begin
        #5;
        if (!pkt_error_event) fail($sformatf("%s: pkt_error_event low in its first cycle", what));
        pkt_done = 1'b0;
        #10;
        if (!pkt_error_event) fail($sformatf("%s: pkt_error_event low in its second cycle", what));
        #10;
        if (pkt_error_event) fail($sformatf("%s: pkt_error_event high after two cycles", what));
      end
      begin
        if (reset_cycle >= 0) begin
          repeat (reset_cycle) @(posedge clk);
          #2;
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join

    if (reset_cycle >= 0) begin
      check_ready_after_release(what);
      record_number = 0;
    end
    repeat (4) @(negedge clk);
    expected_time = event_edge + (on_cfg_edge ? 20 : 10);
    if (reg_rdata[2:0] != 3'b010) fail($sformatf("%s: IRQ_STATUS %b, expected 010", what, reg_rdata[2:0]));
    if (!irq) fail($sformatf("%s: irq low", what));
    if (event_samples != 1) fail($sformatf("%s: clk_cfg saw the event at %0d edges", what, event_samples));
    if (status_time != expected_time) begin
      fail($sformatf("%s: IRQ_STATUS set at %0t, expected at %0t", what, status_time, expected_time));
    end
    expected.push_back("packet_error");
    expect_events(expected, what);
    if (busy || tpl_wait || tpl_valid) fail($sformatf("%s: not idle without a template", what));

    clear_interrupts(32'h2);
    repeat (8) @(negedge clk);
    if (reg_rdata[2:0] != 3'b000 || irq || event_samples != 0) fail($sformatf("%s: a second event", what));
  endtask

  // The core reset is asserted 2 ns after pkt_done rises for a discarded template packet,
  // before the edge that would begin the event, and pkt_done stays high through the reset
  task automatic packet_error_in_reset();
    string expected [$];
    clear_interrupts(32'h2);
    command(CMD_TPL_LOAD);
    wait_taken();
    @(negedge clk);
    pkt_done = 1'b1;
    pkt_good = 1'b0;
    #2;
    rst_n = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (pkt_error_event) fail("pkt_error_event in reset");
    end
    pkt_done = 1'b0;
    rst_n = 1'b1;
    check_ready_after_release("packet error in reset");
    record_number = 0;
    repeat (6) @(negedge clk);
    if (reg_rdata[2:0] != 3'b000 || irq || event_samples != 0) fail("an event began in reset");
    expect_events(expected, "packet error in reset");
  endtask

  initial begin
    string states [10];
    logic [2:0][7:0] limits;

    // POWER-UP
    repeat (3) @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (core_ready) fail("core ready in reset");
    rst_n = 1'b1;
    check_ready_after_release("power-up");
    check_quiet("power-up");

    // DEFENSIVE IGNORES AND TEMPLATE
    command(CMD_START);
    wait_taken();
    check_quiet("START without a template");
    load_template(1'b0);
    if (tpl_valid) fail("template valid after a bad packet");
    load_template(1'b1);

    // LEVEL SKIPPING
    tracking_run(24'h00_00_00, 0, "no level");
    tracking_run(24'h00_00_03, 0, "level 2 only");
    tracking_run(24'h00_03_00, 0, "level 1 only");
    tracking_run(24'h03_00_00, 1, "level 0 only");
    tracking_run(24'h02_00_02, 0, "levels 2 and 0");
    tracking_run(24'h01_01_01, 2, "one iteration each");
    window_gap = 0;
    tracking_run(24'h01_00_00, 3, "bad windows back to back");
    window_gap = 5;
    tracking_run(24'hff_00_00, 0, "level 0 to 255");
    tracking_run(24'h00_ff_00, 0, "level 1 to the limit of 255", 0);
    tracking_run(24'h01_02_03, 0, "every level to its limit", 0);

    // RANDOM RUNS
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      for (int l = 0; l < 3; l++) begin
        limits[l] = $urandom_range(0, 3) == 0 ? 8'd0 : 8'($urandom_range(1, 5));
      end
      tracking_run(limits, $urandom_range(0, 2) == 0 ? 1 : 0, $sformatf("random run %0d", run));
    end

    // CONVERGED BIT OF A RUN WITHOUT ITERATIONS
    script(1'b1, DROP_NONE);
    tracking_run(24'h00_00_01, 0, "converged run", 1);
    tracking_run(24'h00_00_00, 0, "no level after a converged run");

    // MINIMUM OF SAMPLES USED
    script(1'b1, DROP_TO_MIN, 3);
    tracking_run(24'h02_02_02, 0, "exactly the minimum used at every level");
    script(1'b0, DROP_ALL, 6);
    tracking_run(24'h02_02_02, 0, "all dropped with the test failed at every level");
    for (int l = 2; l >= 0; l--) begin
      script(1'b1, DROP_NONE, 2 - l);
      script(1'b1, DROP_BELOW_MIN);
      tracking_run(24'h03_03_03, 0, $sformatf("one fewer than the minimum at level %0d", l));

      script(1'b1, DROP_ABOVE_MIN, 2 - l);
      script(1'b0, DROP_ALL);
      script(1'b1, DROP_ALL);
      tracking_run(24'h03_03_03, 0, $sformatf("all dropped at level %0d after a failed test", l));

      script(1'b1, DROP_TO_MIN, 2 - l);
      script(1'b0, DROP_BELOW_MIN);
      script(1'b1, DROP_TO_MIN);
      tracking_run(24'h03_03_03, 0, $sformatf("the minimum at level %0d after a failed test", l));

      // Too few samples on the level's last iteration must still end the run
      limits = 24'h02_02_02;
      limits[l] = 8'd1;
      script(1'b0, DROP_RANDOM, 2 * (2 - l));
      script(1'b1, DROP_BELOW_MIN);
      tracking_run(limits, 0, $sformatf("one fewer on the last iteration of level %0d", l));
    end

    // ENDING BITS
    // The last iteration that a level's limit allows, with the levels below it skipped, and each
    // ending followed by a run without iterations, which must clear it
    for (int l = 2; l >= 0; l--) begin
      limits = '0;
      limits[l] = 8'd2;
      script(1'b0, DROP_NONE);
      script(1'b1, DROP_NONE);
      tracking_run(limits, 0, $sformatf("converged on the limit of level %0d", l));
      tracking_run(24'h00_00_00, 0, "no level after converging on the limit");
      script(1'b0, DROP_NONE);
      script(1'b0, DROP_RANDOM);
      tracking_run(limits, 0, $sformatf("test failed on the limit of level %0d", l));
      tracking_run(24'h00_00_00, 0, "no level after the limit");
      script(1'b0, DROP_NONE);
      script(1'b1, DROP_BELOW_MIN);
      tracking_run(limits, 0, $sformatf("too few samples on the limit of level %0d", l));
      tracking_run(24'h00_00_00, 0, "no level after too few samples");
    end

    // COMMANDS WHILE BUSY
    inject_in_window = 1'b1;
    tracking_run(24'h02_02_02, 1, "START while a window loads", 0);
    inject_at_level_1 = 1'b1;
    tracking_run(24'h02_02_02, 0, "START and TPL_LOAD while tracking", 0);
    if (inject_in_window || inject_at_level_1) fail("commands while busy not sent");
    if (!tpl_valid) fail("TPL_LOAD while busy cleared the template");

    // ABORT AND CFG RESET IN EACH STATE
    command(CMD_ABORT);
    wait_taken();
    check_quiet("abort while idle");
    states = '{"TEMPLATE", "WINDOW", "WINDOW_TAKEN", "SEARCH", "LEVEL", "TRACK", "UPDATE", "RECORD", "RECORD_START",
               "RECORD_START_FEW"};
    for (int by_reset = 0; by_reset < 2; by_reset++) begin
      foreach (states[i]) begin
        aborted_run(states[i], 1'(by_reset));
        if (!tpl_valid) load_template(1'b1);
      end
    end
    tracking_run(24'h01_01_01, 0, "after the aborts");

    // CFG RESET ALONE, NO COMMAND CREATED
    set_toggles(3'b011);
    cfg_reset(8);
    check_ready_after_release("cfg reset");
    check_quiet("cfg reset");
    if (!tpl_valid) fail("cfg reset cleared the template");

    // A TOGGLE THAT MOVES IN THE COPY CYCLE IS NO COMMAND
    cfg_reset(8);
    request[CMD_TPL_LOAD] = 1'b1;
    @(cmd_toggle);
    request = '0;
    @(negedge clk);
    if (!cfg_ready) fail("toggle moved before cfg_ready rose");
    check_ready_after_release("toggle in the copy cycle");
    check_quiet("toggle in the copy cycle");

    // CORE RESET ALONE, NO COMMAND CREATED
    set_toggles(3'b111);
    core_reset(8);
    check_ready_after_release("core reset");
    check_quiet("core reset");
    if (tpl_valid) fail("core reset left the template valid");
    record_number = 0;

    // CORE RESET DURING A RUN
    // The level-2 iterations fail the test, so that the run reaches level 1
    load_template(1'b1);
    iter_limit = 24'h04_04_04;
    repeat (4) update_outcomes.push_back(1'b0);
    command(CMD_START);
    wait_taken();
    packet(PIX_WINDOW, 1'b1);
    wait_event("lk_start 1");
    core_reset(8);
    events.delete();
    update_outcomes.delete();
    lane_plans.delete();
    check_ready_after_release("core reset during a run");
    check_quiet("core reset during a run");
    record_number = 0;
    load_template(1'b1);
    tracking_run(24'h01_01_01, 0, "record number after a core reset");

    // OVERLAPPING RESETS, EACH RELEASED LAST
    set_toggles(3'b101);
    fork
      cfg_reset(12);
      core_reset(6);
    join
    check_ready_after_release("cfg released last");
    check_quiet("cfg released last");
    record_number = 0;
    load_template(1'b1);
    set_toggles(3'b010);
    fork
      cfg_reset(6);
      core_reset(12);
    join
    check_ready_after_release("core released last");
    check_quiet("core released last");
    record_number = 0;

    // A COMMAND RIGHT AFTER READY
    load_template(1'b1);
    tracking_run(24'h00_01_00, 0, "first run after the resets");

    // CORE RESET IN A PACKET ERROR, ON BOTH PHASES OF CLK_CFG
    for (int phase = 1; phase >= 0; phase--) begin
      for (int reset_cycle = -1; reset_cycle <= 1; reset_cycle++) begin
        packet_error_case(PIX_TEMPLATE, 1'(phase), reset_cycle);
      end
      packet_error_case(PIX_WINDOW, 1'(phase), 0);
    end
    packet_error_in_reset();

    foreach (endings[i]) begin
      if (endings[i] == 0) fail($sformatf("no run ended with ending %0d", i));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d records, %0d ended on too few samples, endings %0d %0d %0d %0d (converged, few, limit, none)",
             records_sent, early_ends, endings[0], endings[1], endings[2], endings[3]);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL timeout");
  end

endmodule
