// Unit bench for vtt_pixel_in: packet lengths, drop, ready rules and beat routing.
module vtt_pixel_in_tb;
  import vtt_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  pix_tvalid = 1'b0;
  logic                  pix_tready;
  logic [63:0]           pix_tdata = '0;
  logic                  pix_tlast = 1'b0;
  pix_mode_t             mode = PIX_NONE;
  logic                  drop = 1'b0;
  logic                  pkt_done;
  logic                  pkt_good;
  logic                  win_beat;
  logic                  win_first;
  logic [6:0]            win_row;
  logic [3:0]            win_word;
  logic [63:0]           win_data;
  logic [LANES-1:0]      tpl_write;
  logic [8:0]            tpl_addr;
  logic [63:0]           tpl_data;
  logic                  ncc_tpl_write;
  logic [4:0]            ncc_tpl_index;
  logic [15:0]           ncc_tpl_pixels;

  always #5 clk = !clk;

  vtt_pixel_in dut (.*);

  // MONITOR
  typedef struct {
    logic        first;
    logic [6:0]  row;
    logic [3:0]  word;
    logic [63:0] data;
  } window_out_t;

  typedef struct {
    logic [LANES-1:0] lanes;
    logic [8:0]       addr;
    logic [63:0]      data;
  } template_out_t;

  typedef struct {
    logic [4:0]  index;
    logic [15:0] pixels;
  } ncc_out_t;

  window_out_t   window_seen[$];
  template_out_t template_seen[$];
  ncc_out_t      ncc_seen[$];
  bit            done_seen[$];
  int            errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (win_beat) begin
        window_seen.push_back('{win_first, win_row, win_word, win_data});
      end
      if (tpl_write != '0) begin
        template_seen.push_back('{tpl_write, tpl_addr, tpl_data});
      end
      if (ncc_tpl_write) begin
        ncc_seen.push_back('{ncc_tpl_index, ncc_tpl_pixels});
      end
      if (pkt_done) begin
        done_seen.push_back(pkt_good);
      end
      if (!win_beat && win_first) begin
        $error("win_first without win_beat");
        errors++;
      end
    end
  end

  // DRIVER
  logic [63:0] sent[$];
  int          accepted;

  // Sends n beats with pix_tlast on the last one and random idle cycles.
  // With drop_after >= 0 it pulses drop, with mode none, once that beat has been taken.
  // With none_first the mode falls to none as the first beat is offered.
  task automatic send(input int n, input int drop_after, input int gap_percent, input bit none_first = 1'b0);
    sent.delete();
    accepted = 0;
    for (int i = 0; i < n; i++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      while (($urandom % 100) < gap_percent) begin
        @(negedge clk);
        pix_tvalid = 1'b0;
        drop = 1'b0;
      end
      @(negedge clk);
      if (drop_after >= 0 && i == drop_after + 1) begin
        drop = 1'b1;
        mode = PIX_NONE;
      end else begin
        drop = 1'b0;
      end
      if (none_first && i == 0) begin
        mode = PIX_NONE;
      end
      pix_tvalid = 1'b1;
      pix_tdata = data;
      pix_tlast = (i == n - 1);
      sent.push_back(data);
      do begin
        @(posedge clk);
      end while (!pix_tready);
      accepted++;
    end
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    drop = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic clear_seen();
    window_seen.delete();
    template_seen.delete();
    ncc_seen.delete();
    done_seen.delete();
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // EXPECTED OUTPUTS
  task automatic check_window(input int forwarded);
    check(window_seen.size() == forwarded,
          $sformatf("window beats forwarded %0d, expected %0d", window_seen.size(), forwarded));
    for (int i = 0; i < forwarded && i < window_seen.size(); i++) begin
      check(window_seen[i].first == (i == 0), $sformatf("win_first at beat %0d", i));
      check(window_seen[i].row == 7'(i / 12), $sformatf("win_row at beat %0d", i));
      check(window_seen[i].word == 4'(i % 12), $sformatf("win_word at beat %0d", i));
      check(window_seen[i].data == sent[i], $sformatf("win_data at beat %0d", i));
    end
    check(template_seen.size() == 0 && ncc_seen.size() == 0, "template write during a window packet");
  endtask

  task automatic check_template(input int forwarded);
    int ncc_expected;
    ncc_expected = 0;
    check(template_seen.size() == forwarded,
          $sformatf("template beats forwarded %0d, expected %0d", template_seen.size(), forwarded));
    for (int i = 0; i < forwarded && i < template_seen.size(); i++) begin
      int level;
      int entry;
      int row;
      int lane;
      int addr;
      level = (i < TPL_L1_BEAT) ? 0 : (i < TPL_L2_BEAT) ? 1 : 2;
      entry = 2 * (i - ((level == 0) ? 0 : (level == 1) ? TPL_L1_BEAT : TPL_L2_BEAT));
      row = entry / (TPL_SIZE >> level);
      lane = -1;
      for (int l = 0; l < LANES; l++) begin
        if (row >= lane_first_row(l, level) && row < lane_first_row(l, level) + lane_rows(l, level)) begin
          lane = l;
        end
      end
      addr = ((level == 0) ? 0 : (level == 1) ? TPL_BASE_L1 : TPL_BASE_L2)
           + (entry - lane_first_row(lane, level) * (TPL_SIZE >> level)) / 2;
      check(template_seen[i].lanes == (LANES'(1) << lane), $sformatf("tpl_write lane at beat %0d", i));
      check(template_seen[i].addr == 9'(addr),
            $sformatf("tpl_addr at beat %0d: %0d, expected %0d", i, template_seen[i].addr, addr));
      check(template_seen[i].data == sent[i], $sformatf("tpl_data at beat %0d", i));
      if (level == 2) begin
        check(ncc_expected < ncc_seen.size(), $sformatf("no NCC write for beat %0d", i));
        if (ncc_expected < ncc_seen.size()) begin
          check(ncc_seen[ncc_expected].index == 5'(i - TPL_L2_BEAT), $sformatf("ncc_tpl_index at beat %0d", i));
          check(ncc_seen[ncc_expected].pixels == {sent[i][39:32], sent[i][7:0]},
                $sformatf("ncc_tpl_pixels at beat %0d", i));
        end
        ncc_expected++;
      end
    end
    check(ncc_seen.size() == ncc_expected, "NCC template write count");
    check(window_seen.size() == 0, "window beat during a template packet");
  endtask

  task automatic check_done(input int count, input bit good);
    check(done_seen.size() == count, $sformatf("pkt_done count %0d, expected %0d", done_seen.size(), count));
    foreach (done_seen[i]) begin
      check(done_seen[i] == good, $sformatf("pkt_good %0d, expected %0d", done_seen[i], good));
    end
  endtask

  // Ready stays low for a while, whatever is offered
  task automatic check_ready_low(input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      check(!pix_tready, what);
    end
  endtask

  // SCENARIOS
  task automatic packet_case(input pix_mode_t kind, input int n, input int gaps, input string name);
    int length;
    int forwarded;
    bit good;
    length = (kind == PIX_WINDOW) ? WIN_BEATS : TPL_BEATS;
    good = (n == length);
    forwarded = (n < length) ? n : length;
    clear_seen();
    @(negedge clk);
    mode = kind;
    send(n, -1, gaps);
    if (kind == PIX_WINDOW) begin
      check_window(forwarded);
    end else begin
      check_template(forwarded);
    end
    check_done(1, good);
    if (good) begin
      check_ready_low(4, {name, ": ready after a good packet while mode is still set"});
      mode = PIX_NONE;
      check_ready_low(4, {name, ": ready with mode none"});
    end else if (kind == PIX_TEMPLATE) begin
      check_ready_low(4, {name, ": ready after a discarded template packet while mode is still set"});
      @(negedge clk);
      mode = PIX_NONE;
      check_ready_low(4, {name, ": ready with mode none"});
    end else begin
      @(posedge clk);
      check(pix_tready, {name, ": ready low after a discarded window packet"});
      @(negedge clk);
      mode = PIX_NONE;
      repeat (2) @(negedge clk);
    end
    $display("%s: %0d beats, %0d forwarded, good %0d", name, n, forwarded, good);
  endtask

  task automatic drop_case(input pix_mode_t kind, input int n, input int drop_after, input string name);
    clear_seen();
    @(negedge clk);
    mode = kind;
    send(n, drop_after, 20);
    if (kind == PIX_WINDOW) begin
      check_window(drop_after + 1);
    end else begin
      check_template(drop_after + 1);
    end
    check_done(0, 1'b0);
    check(accepted == n, {name, ": rest of the packet not taken"});
    check_ready_low(4, {name, ": ready after the dropped packet"});
    $display("%s: dropped after beat %0d of %0d", name, drop_after, n);
  endtask

  // SEQUENCER TIMING
  // The sequencer leaves its TEMPLATE state at the edge that takes pkt_done, so the mode falls
  // to none two edges after the one that takes the packet's pix_tlast.
  bit sequencer_timing = 1'b0;

  always @(posedge clk) begin
    if (sequencer_timing && pkt_done && mode == PIX_TEMPLATE) begin
      #1 mode = PIX_NONE;
    end
  end

  task automatic present(input logic [63:0] data, input bit last);
    @(negedge clk);
    pix_tvalid = 1'b1;
    pix_tdata = data;
    pix_tlast = last;
  endtask

  // A discarded template packet with the host's next template packet right behind it, valid
  // held high. The next packet waits until the next load and is then taken whole.
  task automatic queued_case(input int bad_beats, input string name);
    logic [63:0] waiting[$];
    int next;
    clear_seen();
    sequencer_timing = 1'b1;
    @(negedge clk);
    mode = PIX_TEMPLATE;

    for (int i = 0; i < bad_beats; i++) begin
      present({$urandom, $urandom}, i == bad_beats - 1);
      do begin
        @(posedge clk);
      end while (!pix_tready);
    end

    for (int i = 0; i < TPL_BEATS; i++) begin
      waiting.push_back({$urandom, $urandom});
    end
    next = 0;
    present(waiting[0], 1'b0);
    for (int cycle = 1; cycle <= 30; cycle++) begin
      @(posedge clk);
      if (pix_tready) begin
        check(1'b0, $sformatf("%s: beat %0d of the waiting packet taken in cycle %0d after the bad packet", name, next, cycle));
        next++;
        present(waiting[next], next == TPL_BEATS - 1);
      end
    end
    check(mode == PIX_NONE, {name, ": mode still set after the discarded packet"});
    check_done(1, 1'b0);

    // Next load
    clear_seen();
    @(negedge clk);
    mode = PIX_TEMPLATE;
    while (next < TPL_BEATS) begin
      do begin
        @(posedge clk);
      end while (!pix_tready);
      next++;
      if (next < TPL_BEATS) begin
        present(waiting[next], next == TPL_BEATS - 1);
      end
    end
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    repeat (3) @(negedge clk);
    sent = waiting;
    check_template(TPL_BEATS);
    check_done(1, 1'b1);
    check(mode == PIX_NONE, {name, ": mode still set after the waiting packet"});
    check_ready_low(4, {name, ": ready after the waiting packet"});
    sequencer_timing = 1'b0;
    $display("%s: waiting packet taken whole at the next load", name);
  endtask

  initial begin
    #1ms;
    $fatal(1, "vtt_pixel_in bench timed out");
  end

  initial begin
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    check(!pix_tready, "ready in reset");
    mode = PIX_WINDOW;
    repeat (3) @(posedge clk);
    check(!pix_tready, "ready in reset with a mode set");
    @(negedge clk);
    mode = PIX_NONE;
    rst_n = 1'b1;

    // A packet offered while no mode is set waits
    pix_tvalid = 1'b1;
    pix_tdata = 64'h1234;
    check_ready_low(8, "ready with mode none");
    @(negedge clk);
    pix_tvalid = 1'b0;

    packet_case(PIX_TEMPLATE, TPL_BEATS, 0, "template good, continuous");
    packet_case(PIX_TEMPLATE, TPL_BEATS, 30, "template good, gaps");
    packet_case(PIX_TEMPLATE, 650, 10, "template short");
    packet_case(PIX_TEMPLATE, 700, 10, "template long");
    packet_case(PIX_TEMPLATE, 1, 0, "template of one beat");
    packet_case(PIX_WINDOW, WIN_BEATS, 0, "window good, continuous");
    packet_case(PIX_WINDOW, WIN_BEATS, 30, "window good, gaps");
    packet_case(PIX_WINDOW, 1151, 10, "window short by one");
    packet_case(PIX_WINDOW, 1153, 10, "window long by one");
    packet_case(PIX_WINDOW, 300, 10, "window short");

    // A bad window leaves the mode set: the next packet is taken at once
    clear_seen();
    @(negedge clk);
    mode = PIX_WINDOW;
    send(500, -1, 5);
    check_done(1, 1'b0);
    clear_seen();
    send(WIN_BEATS, -1, 5);
    check_window(WIN_BEATS);
    check_done(1, 1'b1);
    @(negedge clk);
    mode = PIX_NONE;
    repeat (3) @(negedge clk);
    $display("window after a bad window: good");

    // Packets queued behind a discarded template packet, early and late
    queued_case(1, "template ended on beat 0, next packet queued");
    queued_case(2, "template ended on beat 1, next packet queued");
    queued_case(3, "template ended on beat 2, next packet queued");
    queued_case(4, "template ended on beat 3, next packet queued");
    queued_case(TPL_BEATS + 2, "template ended on beat 673, next packet queued");

    drop_case(PIX_WINDOW, WIN_BEATS, 100, "window dropped");
    drop_case(PIX_TEMPLATE, TPL_BEATS, 650, "template dropped");
    drop_case(PIX_WINDOW, 40, 0, "window dropped after its first beat");

    // Drop with no packet in progress does nothing
    clear_seen();
    @(negedge clk);
    mode = PIX_WINDOW;
    repeat (3) @(negedge clk);
    drop = 1'b1;
    mode = PIX_NONE;
    @(negedge clk);
    drop = 1'b0;
    check_ready_low(4, "ready after a drop between packets");
    check_done(0, 1'b0);

    // A beat taken in the cycle the mode falls to none is discarded with its packet
    clear_seen();
    @(negedge clk);
    mode = PIX_TEMPLATE;
    repeat (3) @(negedge clk);
    send(20, -1, 0, 1'b1);
    check(accepted == 20, "packet started as the mode fell was not taken to its end");
    check(template_seen.size() == 0 && window_seen.size() == 0, "beats forwarded with mode none");
    check_done(0, 1'b0);
    check_ready_low(4, "ready after the discarded packet");
    $display("packet started as the mode fell: discarded");

    // Core reset in the middle of a packet: the rest is judged as a packet of its own
    clear_seen();
    @(negedge clk);
    mode = PIX_WINDOW;
    fork
      send(WIN_BEATS, -1, 0);
      begin
        repeat (200) @(posedge clk);
        #1 rst_n = 1'b0;
        #20 rst_n = 1'b1;
      end
    join
    check(done_seen.size() == 1 && done_seen[0] == 1'b0, "rest after a reset taken as good");
    @(negedge clk);
    mode = PIX_NONE;
    repeat (3) @(negedge clk);

    if (errors == 0) begin
      $display("PASS vtt_pixel_in");
    end else begin
      $display("FAIL vtt_pixel_in: %0d errors", errors);
      $fatal(1, "vtt_pixel_in bench failed");
    end
    $finish;
  end

endmodule
