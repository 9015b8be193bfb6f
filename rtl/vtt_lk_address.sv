// Sample walk of an LK lane: positions, bounds test and window bank addresses.
module vtt_lk_address
  import vtt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             lane_clk,      // ahead of the datapath gate
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             busy,
  input  logic             start,
  input  logic [1:0]       level,
  input  logic [5:0][31:0] pose,
  output logic             sample_valid,  // A1
  output logic             sample_inside,
  output logic [3:0]       read,
  output logic [3:0][8:0]  read_addr,     // the bank's last read
  output logic [3:0][8:0]  sample_addr,   // every bank's word of this sample, read or not
  output logic [4:0]       select,        // row parity, word parity, byte
  output logic [7:0]       fx,
  output logic [7:0]       fy
);

  // LEVEL CONSTANTS
  localparam int ROWS_L0 = lane_rows(LANE, 0);
  localparam int ROWS_L1 = lane_rows(LANE, 1);
  localparam int ROWS_L2 = lane_rows(LANE, 2);
  localparam int FIRST_V_L0 = lane_first_row(LANE, 0) - TPL_SIZE / 2;
  localparam int FIRST_V_L1 = lane_first_row(LANE, 1) - TPL_SIZE / 4;
  localparam int FIRST_V_L2 = lane_first_row(LANE, 2) - TPL_SIZE / 8;

  function automatic logic [4:0] share_rows(logic [1:0] lvl);
    case (lvl)
      2'd1: return 5'(ROWS_L1);
      2'd2: return 5'(ROWS_L2);
      default: return 5'(ROWS_L0);
    endcase
  endfunction

  function automatic logic [6:0] last_pixel(logic [1:0] lvl);
    return 7'((WIN_SIZE >> lvl) - 2);
  endfunction

  function automatic logic [3:0] last_word(logic [1:0] lvl);
    return 4'((WIN_SIZE >> lvl) / 8 - 1);
  endfunction

  function automatic logic [8:0] row_address(logic [1:0] lvl, logic [5:0] row);
    case (lvl)
      2'd1: return 9'(WIN_BASE_L1) + 9'(row) * 9'd3;
      2'd2: return 9'(WIN_BASE_L2) + 9'(row) * 9'd2;
      default: return 9'(row) * 9'd6;
    endcase
  endfunction

  // POSE
  logic signed [39:0] a_wide;
  logic signed [39:0] b_wide;
  logic signed [39:0] c_wide;
  logic signed [39:0] d_wide;
  logic signed [39:0] tx_wide;
  logic signed [39:0] ty_wide;

  assign a_wide = 40'($signed(pose[0]));
  assign b_wide = 40'($signed(pose[1]));
  assign c_wide = 40'($signed(pose[2]));
  assign d_wide = 40'($signed(pose[3]));
  assign tx_wide = 40'($signed(pose[4]));
  assign ty_wide = 40'($signed(pose[5]));

  // FIRST POSITION
  // X0 = (tx << 5) >>> l - a*T/2 + b*v0, with T/2 a power of two and v0 a constant of the
  // lane and level. The b term is built from shifts, split by sign so that no negation is needed.
  function automatic logic signed [39:0] times(logic signed [39:0] value, int factor);
    logic signed [39:0] sum;
    sum = '0;
    for (int i = 0; i < 5; i++) begin
      if (factor > 0 && factor[i]) begin
        sum = sum + (value <<< i);
      end
    end
    return sum;
  endfunction

  logic signed [39:0] shift_x;
  logic signed [39:0] shift_y;
  logic signed [39:0] along_x;
  logic signed [39:0] along_y;
  logic signed [39:0] raise_x;
  logic signed [39:0] raise_y;
  logic signed [39:0] lower_x;
  logic signed [39:0] lower_y;
  logic signed [39:0] first_x;
  logic signed [39:0] first_y;

  always_comb begin
    case (level)
      2'd1: begin
        shift_x = tx_wide <<< 4;
        shift_y = ty_wide <<< 4;
        along_x = a_wide <<< 3;
        along_y = c_wide <<< 3;
        raise_x = times(b_wide, FIRST_V_L1);
        raise_y = times(d_wide, FIRST_V_L1);
        lower_x = times(b_wide, -FIRST_V_L1);
        lower_y = times(d_wide, -FIRST_V_L1);
      end
      2'd2: begin
        shift_x = tx_wide <<< 3;
        shift_y = ty_wide <<< 3;
        along_x = a_wide <<< 2;
        along_y = c_wide <<< 2;
        raise_x = times(b_wide, FIRST_V_L2);
        raise_y = times(d_wide, FIRST_V_L2);
        lower_x = times(b_wide, -FIRST_V_L2);
        lower_y = times(d_wide, -FIRST_V_L2);
      end
      default: begin
        shift_x = tx_wide <<< 5;
        shift_y = ty_wide <<< 5;
        along_x = a_wide <<< 4;
        along_y = c_wide <<< 4;
        raise_x = times(b_wide, FIRST_V_L0);
        raise_y = times(d_wide, FIRST_V_L0);
        lower_x = times(b_wide, -FIRST_V_L0);
        lower_y = times(d_wide, -FIRST_V_L0);
      end
    endcase
  end

  assign first_x = shift_x + raise_x - along_x - lower_x;
  assign first_y = shift_y + raise_y - along_y - lower_y;

  // STEPPING
  logic               run;
  logic [1:0]         lvl;
  logic [4:0]         column;  // samples left in the row after this one
  logic [4:0]         rows_left;
  logic signed [39:0] x;
  logic signed [39:0] y;
  logic signed [39:0] row_x;
  logic signed [39:0] row_y;
  logic               row_end;
  logic               last_sample;
  logic signed [39:0] next_x;
  logic signed [39:0] next_y;

  assign row_end = column == 5'd0;
  assign last_sample = row_end && rows_left == 5'd0;
  assign next_x = (row_end ? row_x : x) + (row_end ? b_wide : a_wide);
  assign next_y = (row_end ? row_y : y) + (row_end ? d_wide : c_wide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (start) begin
      run <= 1'b1;
    end else if (run && last_sample) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lvl <= level;
      column <= 5'((TPL_SIZE >> level) - 1);
      rows_left <= share_rows(level) - 5'd1;
      x <= first_x;
      y <= first_y;
      row_x <= first_x;
      row_y <= first_y;
    end else if (run) begin
      x <= next_x;
      y <= next_y;
      if (row_end) begin
        column <= 5'((TPL_SIZE >> lvl) - 1);
        rows_left <= rows_left - 5'd1;
        row_x <= next_x;
        row_y <= next_y;
      end else begin
        column <= column - 5'd1;
      end
    end
  end

  // BOUNDS TEST
  logic [6:0] xi;
  logic [6:0] yi;
  logic       in_bounds;

  assign xi = x[35:29];
  assign yi = y[35:29];
  assign in_bounds = x[39:36] == 4'd0 && xi <= last_pixel(lvl) && y[39:36] == 4'd0 && yi <= last_pixel(lvl);

  // BANK ADDRESSES
  // Bank (p, q) holds row parity p and word parity q. The even row and word of each pair may be
  // the second one (yi + 1, wa + 1).
  logic [3:0]      word;
  logic [8:0]      row_even;
  logic [8:0]      row_odd;
  logic [2:0]      column_even;
  logic [2:0]      column_odd;
  logic            next_word;
  logic [3:0]      read_next;
  logic [3:0][8:0] addr_next;

  assign word = xi[6:3];
  assign row_even = row_address(lvl, 6'(yi[6:1]) + 6'(yi[0]));
  assign row_odd = row_address(lvl, 6'(yi[6:1]));
  assign column_even = word[3:1] + 3'(word[0]);
  assign column_odd = word[3:1];
  assign next_word = word != last_word(lvl);

  assign addr_next[0] = row_even + 9'(column_even);
  assign addr_next[1] = row_even + 9'(column_odd);
  assign addr_next[2] = row_odd + 9'(column_even);
  assign addr_next[3] = row_odd + 9'(column_odd);

  // READ RULE
  // Word wa + 1 holds the second pixel only when xi mod 8 = 7, and it is never read past the
  // row's last word. A word still in the capture flops from the bank's last read is not read again.
  logic [3:0] need;
  logic [3:0] held;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      need[b] = run && in_bounds && (word[0] == b[0] || (xi[2:0] == 3'd7 && next_word));
      read_next[b] = need[b] && !(held[b] && read_addr[b] == addr_next[b]);
    end
  end

  // The lane's idle time is the only clear, because writes and NCC reads happen only then. It
  // runs on the lane clock, since the datapath clock stops with busy.
  always_ff @(posedge lane_clk) begin
    held <= {4{busy}} & (held | read_next);
  end

  // A1 REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_inside <= 1'b0;
      read <= 4'b0000;
    end else begin
      sample_valid <= run;
      sample_inside <= run && in_bounds;
      read <= read_next;
    end
  end

  // read_addr loads only with a read, so that it names the word in the capture flops
  for (genvar b = 0; b < 4; b++) begin : g_read_addr
    logic       addr_clk;
    logic [8:0] last_addr;

    vtt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_next[b]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      last_addr <= addr_next[b];
    end

    assign read_addr[b] = last_addr;
  end

  always_ff @(posedge clk) begin
    sample_addr <= addr_next;
    select <= {yi[0], word[0], xi[2:0]};
    fx <= x[28:21];
    fy <= y[28:21];
  end

  // ASSERTIONS
  logic [8:0] level_base;
  logic [8:0] level_end;

  assign level_base = row_address(lvl, 6'd0);
  assign level_end = row_address(lvl, 6'((WIN_SIZE >> lvl) / 2));

  for (genvar b = 0; b < 4; b++) begin : g_check
    a_read_in_level: assert property (@(posedge clk) disable iff (!rst_n)
      !read_next[b] || (addr_next[b] >= level_base && addr_next[b] < level_end));
  end

  a_level: assert property (@(posedge clk) disable iff (!rst_n) !start || level != 2'd3);

endmodule
