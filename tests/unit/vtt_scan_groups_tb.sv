// Unit bench for the shift-group ring and its clock gates.
`timescale 1ns/1ps
module vtt_scan_groups_tb;

  logic       clk_core = 1'b0;
  logic       clk_half = 1'b0;
  logic       clk_cfg;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] clk_core_group;
  logic [3:0] clk_cfg_group;

  int passes = 0;
  int errors = 0;

  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_half = ~clk_half;
  end

  // The chip's mux feeds the cfg tree from clk_core in the scan modes
  assign clk_cfg = scan_mode ? clk_core : clk_half;

  vtt_scan_groups dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clk_core_group (clk_core_group),
    .clk_cfg_group  (clk_cfg_group)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // EDGE RECORD
  logic [3:0] core_seen = '0;
  logic [3:0] cfg_seen = '0;
  logic       cfg_root_seen = 1'b0;

  for (genvar g = 0; g < 4; g++) begin : g_watch
    always @(posedge clk_core_group[g]) core_seen[g] = 1'b1;
    always @(posedge clk_cfg_group[g]) cfg_seen[g] = 1'b1;
  end

  always @(posedge clk_cfg) cfg_root_seen = 1'b1;

  // REFERENCE RING
  // Sampled before each core edge, as the gate latches are
  logic [3:0] model_ring = 4'b0001;
  logic [3:0] expect_core = '0;
  logic       check_on = 1'b0;
  int         edge_count = 0;
  int         last_pulse [4];
  int         spacing_errors = 0;
  int         pulses [4];

  always @(negedge rst_n) model_ring = 4'b0001;

  always @(posedge clk_core) begin
    expect_core = {4{!scan_en}} | model_ring;
    if (!rst_n) begin
      model_ring = 4'b0001;
    end else if (scan_en) begin
      model_ring = {model_ring[2:0], model_ring[3]};
    end
    #1;
    edge_count++;
    if (check_on) begin
      check(core_seen == expect_core, $sformatf("core groups %b, expected %b", core_seen, expect_core));
      if (cfg_root_seen) begin
        check(cfg_seen == expect_core, $sformatf("cfg groups %b, expected %b", cfg_seen, expect_core));
      end else begin
        check(cfg_seen == 4'b0000, $sformatf("cfg groups %b without a cfg edge", cfg_seen));
      end
      for (int g = 0; g < 4; g++) begin
        if (core_seen[g]) begin
          pulses[g]++;
          if (scan_en && last_pulse[g] >= 0 && edge_count - last_pulse[g] != 4) begin
            spacing_errors++;
          end
          last_pulse[g] = edge_count;
        end
      end
    end
    core_seen = '0;
    cfg_seen = '0;
    cfg_root_seen = 1'b0;
  end

  task automatic clear_counts();
    for (int g = 0; g < 4; g++) begin
      pulses[g] = 0;
      last_pulse[g] = -1;
    end
    spacing_errors = 0;
  endtask

  // Returns just after the checks of the last edge
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
    #2;
  endtask

  // Control inputs change just after a core edge, in the high phase, when the gate latches are shut
  task automatic drive(input logic mode, input logic enable);
    @(posedge clk_core);
    #2;
    scan_mode = mode;
    scan_en = enable;
  endtask

  initial begin
    clear_counts();

    // Reset
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
    check_on = 1'b1;
    check(dut.ring == 4'b0001, "ring after reset");

    // Functional mode, every group open
    clear_counts();
    cycles(40);
    for (int g = 0; g < 4; g++) begin
      check(pulses[g] == 40, $sformatf("func: group %0d pulsed %0d times in 40 edges", g, pulses[g]));
    end

    // Shift, each group on every fourth edge
    drive(1'b1, 1'b0);
    cycles(8);
    drive(1'b1, 1'b1);
    clear_counts();
    cycles(40);
    for (int g = 0; g < 4; g++) begin
      check(pulses[g] == 10, $sformatf("shift: group %0d pulsed %0d times in 40 edges", g, pulses[g]));
    end
    check(spacing_errors == 0, $sformatf("shift: %0d pulses not four edges apart", spacing_errors));

    // Capture opens every group and the ring holds
    drive(1'b1, 1'b0);
    begin
      logic [3:0] held;
      held = dut.ring;
      clear_counts();
      cycles(12);
      check(dut.ring == held, "ring holds while scan_en is low");
      for (int g = 0; g < 4; g++) begin
        check(pulses[g] == 12, $sformatf("capture: group %0d pulsed %0d times in 12 edges", g, pulses[g]));
      end
    end

    // Shift again, then a reset in shift
    drive(1'b1, 1'b1);
    clear_counts();
    cycles(21);
    check(spacing_errors == 0, "second shift: pulses not four edges apart");
    cycles(1);
    rst_n = 1'b0;
    cycles(2);
    check(dut.ring == 4'b0001, "ring reset in shift");
    rst_n = 1'b1;
    cycles(12);

    // Back to functional mode with the divided cfg clock
    drive(1'b0, 1'b0);
    clear_counts();
    cycles(20);
    for (int g = 0; g < 4; g++) begin
      check(pulses[g] == 20, $sformatf("func again: group %0d pulsed %0d times", g, pulses[g]));
    end

    $display("vtt_scan_groups_tb: %0d passed, %0d failed", passes, errors);
    if (errors != 0) begin
      $fatal(1, "vtt_scan_groups_tb FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "vtt_scan_groups_tb: watchdog");
  end

endmodule
