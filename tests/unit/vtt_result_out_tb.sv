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

  always @(posedge clk) begin
    #1;
    res_tready <= $urandom_range(99) < ready_percent;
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

  initial begin
    $urandom(7);

    // Reset
    cycles(3);
    check(!res_tvalid && !res_tlast && res_tdata == '0 && !begun && !done && !done_event, "outputs low in reset");
    rst_n = 1'b1;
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
