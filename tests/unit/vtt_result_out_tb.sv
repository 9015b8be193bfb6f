// Unit bench for the result record output.
`timescale 1ns/1ps
module vtt_result_out_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic [31:0]      status = '0;
  logic [31:0]      iterations = '0;
  logic [5:0][31:0] pose = '0;
  logic [31:0]      ncc_num = '0;
  logic [31:0]      ncc_var = '0;
  logic [31:0]      dropped = '0;
  logic             begun;
  logic             done;
  logic             done_event;
  logic             res_tvalid;
  logic             res_tready = 1'b0;
  logic [31:0]      res_tdata;
  logic             res_tlast;

  always #4 clk = ~clk;

  vtt_result_out dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .status     (status),
    .iterations (iterations),
    .pose       (pose),
    .ncc_num    (ncc_num),
    .ncc_var    (ncc_var),
    .dropped    (dropped),
    .begun      (begun),
    .done       (done),
    .done_event (done_event),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast)
  );

  // REGISTER SIDE
  // clk_cfg rises on every second clk edge, in the same time step, as the chip's divider gives.
  // The register file takes the done event and the record's CONVERGED bit as in the chip.
  logic        clk_cfg = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = vtt_pkg::ADDR_IRQ_STATUS;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        irq;

  always @(posedge clk) begin
    clk_cfg = ~clk_cfg;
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
    .cmd_seen         (3'b000),
    .core_ready       (1'b1),
    .core_busy        (1'b0),
    .tpl_valid        (1'b0),
    .tpl_wait         (1'b0),
    .done_event       (done_event),
    .record_converged (status[0]),
    .pkt_error_event  (1'b0),
    .irq              (irq)
  );

  int passes = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // MONITOR
  // Runs on each edge with the values of the cycle that ends there
  logic [31:0] expected [11];
  int          word_count = 0;
  int          records_seen = 0;
  logic        in_record = 1'b0;
  logic        start_before = 1'b0;
  logic        last_before = 1'b0;
  logic        last_before2 = 1'b0;
  logic        hold_before = 1'b0;
  logic [31:0] data_before = '0;
  logic        tlast_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_record = 1'b0;
      start_before = 1'b0;
      last_before = 1'b0;
      last_before2 = 1'b0;
      hold_before = 1'b0;
      word_count = 0;
    end else begin
      if (hold_before) begin
        check(res_tvalid && res_tdata == data_before && res_tlast == tlast_before,
              "word changed while res_tready was low");
      end
      if (start_before) begin
        check(res_tvalid && res_tdata == expected[0] && !res_tlast, "word 0 in the cycle after start");
        in_record = 1'b1;
        word_count = 0;
      end
      check(begun == in_record, $sformatf("begun %b, expected %b", begun, in_record));
      check(res_tvalid == in_record, $sformatf("res_tvalid %b, expected %b", res_tvalid, in_record));
      check(done == last_before, $sformatf("done %b, expected %b", done, last_before));
      check(done_event == (last_before || last_before2), $sformatf("done_event %b", done_event));
      last_before2 = last_before;
      last_before = 1'b0;
      if (res_tvalid && res_tready) begin
        check(word_count < 11 && res_tdata == expected[word_count],
              $sformatf("word %0d is %h, expected %h", word_count, res_tdata, expected[word_count]));
        check(res_tlast == (word_count == 10), $sformatf("res_tlast %b on word %0d", res_tlast, word_count));
        word_count++;
        if (res_tlast) begin
          records_seen++;
          in_record = 1'b0;
          last_before = 1'b1;
        end
      end
      hold_before = res_tvalid && !res_tready;
      data_before = res_tdata;
      tlast_before = res_tlast;
      start_before = start;
    end
  end

  // STIMULUS
  int ready_percent = 100;
  bit ready_manual = 1'b0;

  always @(posedge clk) begin
    #1;
    if (!ready_manual) begin
      res_tready <= $urandom_range(99) < ready_percent;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic new_record();
    status = $urandom;
    iterations = $urandom;
    for (int w = 0; w < 6; w++) begin
      pose[w] = $urandom;
    end
    ncc_num = $urandom;
    ncc_var = $urandom;
    dropped = $urandom;
    expected[0] = status;
    expected[1] = iterations;
    for (int w = 0; w < 6; w++) begin
      expected[2+w] = pose[w];
    end
    expected[8] = ncc_num;
    expected[9] = ncc_var;
    expected[10] = dropped;
  endtask

  task automatic send(input int percent);
    int records_before;
    int waited;
    records_before = records_seen;
    ready_percent = percent;
    new_record();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    waited = 0;
    while (records_seen == records_before && waited < 2000) begin
      cycles(1);
      waited++;
    end
    check(records_seen == records_before + 1, "record finished");
    cycles(3);
  endtask

  // CORE RESET AND THE DONE EVENT
  // event_samples counts the clk_cfg edges that see the event, and status_time is the edge
  // at which IRQ_STATUS first reads set after it was cleared
  int  event_samples = 0;
  time status_time = 0;

  always @(posedge clk_cfg) begin
    if (done_event) begin
      event_samples++;
    end
    #1;
    if (status_time == 0 && u_regs.irq_status != 3'b000) begin
      status_time = $time - 1;
    end
  end

  // A write is taken at the clk_cfg edge that follows the negedge it is raised at
  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    while (clk_cfg) begin
      @(negedge clk);
    end
    reg_addr = address;
    reg_wdata = data;
    reg_write = 1'b1;
    @(negedge clk);
    reg_write = 1'b0;
    reg_addr = vtt_pkg::ADDR_IRQ_STATUS;
  endtask

  task automatic clear_interrupts(input logic [31:0] enable);
    register_write(vtt_pkg::ADDR_IRQ_STATUS, 32'h7);
    register_write(vtt_pkg::ADDR_IRQ_ENABLE, enable);
    cycles(2);
    check(reg_rdata[2:0] == 3'b000 && !irq, "IRQ_STATUS cleared");
    event_samples = 0;
    status_time = 0;
  endtask

  // Word 10 is taken at edge E, on a clk_cfg edge or between two, and the core reset is
  // asserted 2.5 ns after edge E + reset_cycle and held for 8 cycles (none if negative)
  task automatic done_case(input bit on_cfg_edge, input int reset_cycle, input bit converged);
    string      what;
    time        last_edge;
    time        expected_time;
    logic [2:0] expected_status;

    what = $sformatf("word 10 %s a clk_cfg edge, %s, CONVERGED %0d",
                     on_cfg_edge ? string'("on") : string'("off"),
                     reset_cycle < 0 ? string'("no reset") : $sformatf("core reset in event cycle %0d", reset_cycle + 1),
                     converged);
    clear_interrupts(32'h1);
    ready_manual = 1'b1;
    @(negedge clk);
    res_tready = 1'b1;
    new_record();
    status[0] = converged;
    expected[0] = status;
    start = 1'b1;
    cycles(1);
    start = 1'b0;

    // Word 10 waits one cycle when the next edge has the other phase. At a negedge the next
    // edge raises clk_cfg when clk_cfg is low.
    forever begin
      @(negedge clk);
      if (res_tvalid && res_tlast && clk_cfg == !on_cfg_edge) break;
      res_tready = !(res_tvalid && res_tlast);
    end
    res_tready = 1'b1;
    @(posedge clk);
    last_edge = $time;

    fork
      begin
        #4;
        check(done_event, $sformatf("%s: done_event low in its first cycle", what));
        #8;
        check(done_event, $sformatf("%s: done_event low in its second cycle", what));
        #8;
        check(!done_event, $sformatf("%s: done_event high after two cycles", what));
      end
      begin
        if (reset_cycle >= 0) begin
          repeat (reset_cycle) @(posedge clk);
          #2.5;
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    cycles(4);

    expected_status = {!converged, 1'b0, 1'b1};
    expected_time = last_edge + (on_cfg_edge ? 16 : 8);
    check(reg_rdata[2:0] == expected_status,
          $sformatf("%s: IRQ_STATUS %b, expected %b", what, reg_rdata[2:0], expected_status));
    check(irq, $sformatf("%s: irq low", what));
    check(event_samples == 1, $sformatf("%s: clk_cfg saw the event at %0d edges", what, event_samples));
    check(status_time == expected_time,
          $sformatf("%s: IRQ_STATUS set at %0t, expected at %0t", what, status_time, expected_time));
    clear_interrupts(32'h1);
    cycles(8);
    check(reg_rdata[2:0] == 3'b000 && !irq && event_samples == 0, $sformatf("%s: a second event", what));
    ready_manual = 1'b0;
  endtask

  // Word 10 is shown with res_tready high when the core reset is asserted, before the edge
  // that would take it, and res_tready stays high through the reset
  task automatic done_in_reset();
    clear_interrupts(32'h1);
    ready_manual = 1'b1;
    @(negedge clk);
    res_tready = 1'b1;
    new_record();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    @(negedge clk);
    while (!(res_tvalid && res_tlast)) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (8) begin
      @(negedge clk);
      check(!done_event, "done_event in reset");
    end
    rst_n = 1'b1;
    cycles(6);
    check(reg_rdata[2:0] == 3'b000 && !irq && event_samples == 0, "an event began in reset");
    ready_manual = 1'b0;
  endtask

  initial begin
    $urandom(7);

    // Reset
    cycles(3);
    check(!res_tvalid && !res_tlast && res_tdata == '0 && !begun && !done && !done_event, "outputs low in reset");
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(2);

    // Full rate, then back-pressure
    send(100);
    send(100);
    for (int r = 0; r < 6; r++) begin
      send(20 + 12 * r);
    end

    // res_tready low across the last word
    ready_percent = 100;
    new_record();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    wait (res_tvalid && res_tlast);
    ready_percent = 0;
    cycles(30);
    check(res_tvalid && res_tlast && begun && !done_event, "last word held while res_tready is low");
    ready_percent = 100;
    cycles(6);
    check(!res_tvalid && !begun, "record ended after the last word");

    // res_tready low records_before word 0
    ready_percent = 0;
    new_record();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    cycles(20);
    check(res_tvalid && res_tdata == expected[0] && word_count == 0, "word 0 waits");
    ready_percent = 50;
    wait (!res_tvalid);
    cycles(4);

    // Core reset in the middle of a record drops it
    begin
      int records_before;
      records_before = records_seen;
      ready_percent = 100;
      new_record();
      start = 1'b1;
      cycles(1);
      start = 1'b0;
      cycles(5);
      rst_n = 1'b0;
      cycles(4);
      check(!res_tvalid && !res_tlast && res_tdata == '0 && !begun && !done && !done_event, "outputs low after reset");
      check(records_seen == records_before, "no record end after reset");
      rst_n = 1'b1;
      cycles(2);
    end

    send(60);

    check(records_seen == 11, $sformatf("records sent %0d", records_seen));

    // Core reset in the done event, on both phases of clk_cfg
    for (int phase = 1; phase >= 0; phase--) begin
      for (int reset_cycle = -1; reset_cycle <= 1; reset_cycle++) begin
        done_case(1'(phase), reset_cycle, 1'b0);
        done_case(1'(phase), reset_cycle, 1'b1);
      end
    end
    done_in_reset();
    check(records_seen == 23, $sformatf("records sent %0d", records_seen));

    $display("vtt_result_out_tb: %0d passed, %0d failed", passes, errors);
    if (errors != 0) begin
      $fatal(1, "vtt_result_out_tb FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "vtt_result_out_tb: watchdog");
  end

endmodule
