// Pyramid builder: level-0 bank writes and levels 1 and 2 from row buffers of pair sums.
module vtt_pyramid
  import vtt_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             win_beat,
  input  logic             win_first,
  input  logic [6:0]       win_row,
  input  logic [3:0]       win_word,
  input  logic [63:0]      win_data,

  output logic [3:0]       bank_write,
  output logic [3:0][8:0]  bank_write_addr,
  output logic [3:0][63:0] bank_write_data,
  output logic             busy
);

  // LEVEL 1
  logic [3:0][8:0]  pair;
  logic [3:0][8:0]  pair_above;
  logic [3:0][7:0]  mean1;
  logic [11:0][35:0] line1;       // pair sums of the even row, one entry a beat
  logic [31:0]      half1;        // first four pixels of a level-1 word
  logic             odd_row;
  logic             push1;
  logic [1:0]       bank1;
  logic [7:0]       addr1;
  logic             beat_clk;     // row buffer and level-0 word
  logic             half1_load;
  logic             half1_clk;

  assign odd_row = win_row[0];
  assign pair_above = line1[11];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, win_data[16*i +: 8]} + {1'b0, win_data[16*i+8 +: 8]};
      mean1[i] = 8'(({1'b0, pair[i]} + {1'b0, pair_above[i]} + 10'd2) >> 2);
    end
  end

  assign push1 = win_beat && odd_row && win_word[0];
  assign bank1 = {win_row[1], win_word[1]};
  assign addr1 = 8'(WIN_BASE_L1 + int'(win_row[6:2]) * 3 + int'(win_word[3:2]));

  vtt_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (win_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    line1 <= {line1[10:0], pair};
  end

  assign half1_load = win_beat && odd_row && !win_word[0];

  vtt_clock_gate u_half1_gate (
    .clk         (clk),
    .enable      (half1_load),
    .test_enable (scan_en),
    .gated_clk   (half1_clk)
  );

  always_ff @(posedge half1_clk) begin
    half1 <= mean1;
  end

  // LEVEL 2
  logic             l1_valid;
  logic [31:0]      l1_pixels;
  logic [6:1]       l1_row;
  logic [3:0]       l1_word;
  logic [1:0][8:0]  pair2;
  logic [1:0][8:0]  pair2_above;
  logic [1:0][7:0]  mean2;
  logic [11:0][17:0] line2;
  // Entries of part2 and queue are written from blocks of their own, one for each entry's gate
  // verilator lint_off MULTIDRIVEN
  logic [2:0][15:0] part2;        // first six pixels of a level-2 word
  // verilator lint_on MULTIDRIVEN
  logic             push2;
  logic [1:0]       bank2;
  logic [7:0]       addr2;
  logic             l1_load;
  logic             l1_clk;
  logic             line2_clk;
  logic [2:0]       part2_load;
  logic [2:0]       part2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= win_beat && odd_row;
    end
  end

  assign l1_load = win_beat && odd_row;

  vtt_clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (l1_load),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_pixels <= mean1;
    l1_row <= win_row[6:1];
    l1_word <= win_word;
  end

  assign pair2_above = line2[11];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      pair2[j] = {1'b0, l1_pixels[16*j +: 8]} + {1'b0, l1_pixels[16*j+8 +: 8]};
      mean2[j] = 8'(({1'b0, pair2[j]} + {1'b0, pair2_above[j]} + 10'd2) >> 2);
    end
  end

  assign push2 = l1_valid && l1_row[1] && (l1_word[1:0] == 2'd3);
  assign bank2 = {l1_row[2], l1_word[2]};
  assign addr2 = 8'(WIN_BASE_L2 + int'({l1_row[6:3], l1_word[3]}));

  vtt_clock_gate u_line2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (line2_clk)
  );

  always_ff @(posedge line2_clk) begin
    line2 <= {line2[10:0], pair2};
  end

  for (genvar p = 0; p < 3; p++) begin : g_part2
    assign part2_load[p] = l1_valid && l1_row[1] && (l1_word[1:0] == 2'(p));

    vtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (part2_load[p]),
      .test_enable (scan_en),
      .gated_clk   (part2_clk[p])
    );

    always_ff @(posedge part2_clk[p]) begin
      part2[p] <= mean2;
    end
  end

  // SIDE-WRITE QUEUE
  // Levels 1 and 2 lie at addresses 288 to 383, so the top address bit is not queued
  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic [63:0] data;
  } side_write_t;

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // verilator lint_off MULTIDRIVEN
  side_write_t [QUEUE_DEPTH-1:0] queue;
  // verilator lint_on MULTIDRIVEN
  logic [COUNT_BITS-1:0]         count;
  side_write_t                   incoming;
  logic                          push;
  logic                          pop;
  logic [1:0]                    bank0;
  logic                          level0_write;
  logic [1:0]                    level0_bank;
  logic [8:0]                    level0_addr;
  logic [63:0]                   level0_data;
  logic [QUEUE_DEPTH-1:0]        queue_fill;    // entry takes the incoming word
  logic [QUEUE_DEPTH-1:0]        queue_load;
  logic [QUEUE_DEPTH-1:0]        queue_clk;

  assign push = push1 || push2;
  assign bank0 = {win_row[0], win_word[0]};

  always_comb begin
    if (push2) begin
      incoming = '{bank: bank2, addr: addr2, data: {mean2, part2}};
    end else begin
      incoming = '{bank: bank1, addr: addr1, data: {mean1, half1}};
    end
  end

  // The head is written in any cycle in which the level-0 word goes to another bank
  assign pop = (count != '0) && !(level0_write && (queue[0].bank == level0_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // One gate an entry, open when the entry takes the incoming word or shifts down
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    assign queue_fill[k] = push && (int'(count) - int'(pop) == k);

    vtt_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[k])
    );

    if (k < QUEUE_DEPTH - 1) begin : g_shift
      assign queue_load[k] = queue_fill[k] || pop;

      always_ff @(posedge queue_clk[k]) begin
        if (queue_fill[k]) begin
          queue[k] <= incoming;
        end else begin
          queue[k] <= queue[k+1];
        end
      end
    end else begin : g_tail
      assign queue_load[k] = queue_fill[k];

      always_ff @(posedge queue_clk[k]) begin
        queue[k] <= incoming;
      end
    end
  end

  // BANK WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level0_write <= 1'b0;
    end else begin
      level0_write <= win_beat;
    end
  end

  always_ff @(posedge beat_clk) begin
    level0_bank <= bank0;
    level0_addr <= 9'(win_row[6:1]) * 9'd6 + 9'(win_word[3:1]);
    level0_data <= win_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (level0_write && (level0_bank == 2'(b))) begin
        bank_write[b] = 1'b1;
        bank_write_addr[b] = level0_addr;
        bank_write_data[b] = level0_data;
      end else begin
        bank_write[b] = pop && (queue[0].bank == 2'(b));
        bank_write_addr[b] = {1'b1, queue[0].addr};
        bank_write_data[b] = queue[0].data;
      end
    end
  end

  assign busy = win_beat || l1_valid || (count != '0) || level0_write;

  // CHECKS
  assert property (@(posedge clk) !(push1 && push2));
  assert property (@(posedge clk) !(push && !pop && (int'(count) == QUEUE_DEPTH)));
  assert property (@(posedge clk) !win_first || (win_beat && (win_row == '0) && (win_word == '0)));

endmodule
