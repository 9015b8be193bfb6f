// Unit bench for vtt_pyramid: every bank word of the three levels against a model of the bank map.
module vtt_pyramid_tb;
  import vtt_pkg::*;

  localparam int W0 = WIN_SIZE;
  localparam int W1 = WIN_SIZE / 2;
  localparam int W2 = WIN_SIZE / 4;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b0;
  logic             win_beat = 1'b0;
  logic             win_first = 1'b0;
  logic [6:0]       win_row = '0;
  logic [3:0]       win_word = '0;
  logic [63:0]      win_data = '0;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_write_addr;
  logic [3:0][63:0] bank_write_data;
  logic             busy;

  always #5 clk = !clk;

  vtt_pyramid dut (.*);

  // BANK MODEL
  logic [63:0] bank [4][512];
  int          writes [4][512];
  int          errors = 0;
  int          max_queue = 0;
  bit          expect_level0 = 1'b0;
  logic [1:0]  level0_bank;
  logic [8:0]  level0_addr;
  logic [63:0] level0_data;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_write[b]) begin
          bank[b][bank_write_addr[b]] <= bank_write_data[b];
          writes[b][bank_write_addr[b]]++;
        end
      end

      // The level-0 word of a beat is written in the next cycle
      if (expect_level0) begin
        if (!bank_write[level0_bank] || bank_write_addr[level0_bank] != level0_addr
            || bank_write_data[level0_bank] != level0_data) begin
          $error("level-0 word of bank %0d address %0d not written in the cycle after its beat",
                 level0_bank, level0_addr);
          errors++;
        end
      end
      expect_level0 <= win_beat;
      level0_bank <= {win_row[0], win_word[0]};
      level0_addr <= 9'(int'(win_row >> 1) * 6 + int'(win_word >> 1));
      level0_data <= win_data;

      if (int'(dut.count) > max_queue) begin
        max_queue = int'(dut.count);
      end
    end
  end

  // PYRAMID MODEL
  logic [7:0] level0 [W0][W0];
  logic [7:0] level1 [W1][W1];
  logic [7:0] level2 [W2][W2];

  task automatic make_window(input int pattern);
    for (int y = 0; y < W0; y++) begin
      for (int x = 0; x < W0; x++) begin
        case (pattern)
          0: level0[y][x] = 8'($urandom);
          1: level0[y][x] = 8'hff;
          default: level0[y][x] = 8'(x * 3 + y * 5);
        endcase
      end
    end
    for (int y = 0; y < W1; y++) begin
      for (int x = 0; x < W1; x++) begin
        level1[y][x] = 8'((int'(level0[2*y][2*x]) + int'(level0[2*y][2*x+1]) + int'(level0[2*y+1][2*x])
                           + int'(level0[2*y+1][2*x+1]) + 2) >> 2);
      end
    end
    for (int y = 0; y < W2; y++) begin
      for (int x = 0; x < W2; x++) begin
        level2[y][x] = 8'((int'(level1[2*y][2*x]) + int'(level1[2*y][2*x+1]) + int'(level1[2*y+1][2*x])
                           + int'(level1[2*y+1][2*x+1]) + 2) >> 2);
      end
    end
  endtask

  function automatic logic [63:0] level_word(input int level, input int y, input int w);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      case (level)
        0: word[8*i +: 8] = level0[y][8*w+i];
        1: word[8*i +: 8] = level1[y][8*w+i];
        default: word[8*i +: 8] = level2[y][8*w+i];
      endcase
    end
    return word;
  endfunction

  task automatic clear_banks();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        bank[b][a] = 64'hdead_beef_dead_beef;
        writes[b][a] = 0;
      end
    end
  endtask

  // Every word of every level at its bank and address, written exactly once, nothing else written
  task automatic check_banks(input string name);
    int expected_writes [4][512];
    int bad;
    bad = 0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        expected_writes[b][a] = 0;
      end
    end
    for (int level = 0; level < 3; level++) begin
      int width;
      int words;
      width = W0 >> level;
      words = width / 8;
      for (int y = 0; y < width; y++) begin
        for (int w = 0; w < words; w++) begin
          int b;
          int a;
          b = (y % 2) * 2 + (w % 2);
          case (level)
            0: a = (y >> 1) * 6 + (w >> 1);
            1: a = WIN_BASE_L1 + (y >> 1) * 3 + (w >> 1);
            default: a = WIN_BASE_L2 + (y >> 1) * 2 + (w >> 1);
          endcase
          expected_writes[b][a]++;
          if (bank[b][a] != level_word(level, y, w)) begin
            if (bad < 10) begin
              $error("%s: level %0d row %0d word %0d (bank %0d address %0d) is %h, expected %h",
                     name, level, y, w, b, a, bank[b][a], level_word(level, y, w));
            end
            bad++;
          end
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (writes[b][a] != expected_writes[b][a]) begin
          if (bad < 10) begin
            $error("%s: bank %0d address %0d written %0d times, expected %0d",
                   name, b, a, writes[b][a], expected_writes[b][a]);
          end
          bad++;
        end
      end
    end
    errors += bad;
    $display("%s: %0d bad words, queue depth reached %0d", name, bad, max_queue);
  endtask

  // STREAM
  // Beats in packet order, gap_percent of the cycles idle or one idle cycle after every
  // gap_period beats; stop_after < 1152 ends early
  task automatic stream(input int gap_percent, input int stop_after, input int gap_period = 0);
    for (int i = 0; i < stop_after; i++) begin
      while ((($urandom % 100) < gap_percent) || (gap_period > 0 && i > 0 && (i % gap_period) == 0 && win_beat)) begin
        @(negedge clk);
        win_beat = 1'b0;
        win_first = 1'b0;
      end
      @(negedge clk);
      win_beat = 1'b1;
      win_first = (i == 0);
      win_row = 7'(i / 12);
      win_word = 4'(i % 12);
      for (int p = 0; p < 8; p++) begin
        win_data[8*p +: 8] = level0[i / 12][8 * (i % 12) + p];
      end
    end
    @(negedge clk);
    win_beat = 1'b0;
    win_first = 1'b0;
    win_data = {$urandom, $urandom};
  endtask

  // The window is complete once busy is low after the last beat
  task automatic finish(input string name);
    int cycles;
    cycles = 0;
    while (busy) begin
      @(negedge clk);
      cycles++;
    end
    @(posedge clk);
    #1;
    check_banks(name);
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (bank_write != '0) begin
        $error("%s: bank write after busy fell", name);
        errors++;
      end
    end
    $display("%s: busy fell %0d cycles after the last beat", name, cycles);
  endtask

  task automatic run(input int pattern, input int gap_percent, input string name, input int gap_period = 0);
    make_window(pattern);
    clear_banks();
    max_queue = 0;
    stream(gap_percent, WIN_BEATS, gap_period);
    finish(name);
  endtask

  initial begin
    #2ms;
    $fatal(1, "vtt_pyramid bench timed out");
  end

  initial begin
    #1 rst_n = 1'b0;
    clear_banks();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run(0, 0, "random window, continuous");
    run(2, 0, "ramp window, continuous");
    run(1, 0, "white window, continuous");
    run(0, 10, "random window, 10% gaps");
    run(0, 50, "random window, 50% gaps");
    run(0, 90, "random window, 90% gaps");
    for (int period = 1; period <= 12; period++) begin
      run(0, 0, $sformatf("random window, idle after every %0d beats", period), period);
    end

    // A packet cut short, then a full one right after it
    make_window(0);
    stream(0, 500);
    while (busy) @(negedge clk);
    make_window(0);
    clear_banks();
    max_queue = 0;
    stream(0, WIN_BEATS);
    finish("random window after a short packet");

    if (errors == 0) begin
      $display("PASS vtt_pyramid");
    end else begin
      $display("FAIL vtt_pyramid: %0d errors", errors);
      $fatal(1, "vtt_pyramid bench failed");
    end
    $finish;
  end

endmodule
