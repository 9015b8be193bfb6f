// Unit bench of the LK lanes: exact sums, drops, bank reads and the NCC read latency.
`timescale 1ns/1ps
module vtt_lk_lane_tb;
  import vtt_pkg::*;

  localparam int MAX_SAMPLES = 1024;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change just after the edge to avoid races with the gated clocks of the kit's models
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // LANES
  logic [3:0]                  bank_write = '0;
  logic [3:0][8:0]             bank_write_addr = '0;
  logic [3:0][63:0]            bank_write_data = '0;
  logic [LANES-1:0]            tpl_write = '0;
  logic [8:0]                  tpl_addr = '0;
  logic [63:0]                 tpl_data = '0;
  logic [3:0]                  ext_read = '0;
  logic [3:0][8:0]             ext_read_addr = '0;
  logic [1:0]                  level = '0;
  logic                        start = 1'b0;
  logic [5:0][31:0]            pose = '0;
  logic [LANES-1:0]            done;
  logic [LANES-1:0][5:0][39:0] sums;
  logic [LANES-1:0][10:0]      dropped;
  logic [LANES-1:0][3:0][63:0] read_data;

  // Pin activity of each lane, per sample slot of the running iteration
  int   start_cycle;
  logic measuring = 1'b0;
  logic [3:0]      seen_read [LANES][MAX_SAMPLES];
  logic [3:0][8:0] seen_addr [LANES][MAX_SAMPLES];
  logic            seen_tpl_read [LANES][MAX_SAMPLES];
  logic [8:0]      seen_tpl_addr [LANES][MAX_SAMPLES];
  int   first_read [LANES];
  int   last_read [LANES];
  int   first_slot [LANES];
  int   last_slot [LANES];
  int   slots [LANES];
  int   done_cycle [LANES];
  int   stray_reads [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vtt_lk_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .memory_clk      (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .bank_write      (bank_write),
      .bank_write_addr (bank_write_addr),
      .bank_write_data (bank_write_data),
      .tpl_write       (tpl_write[lane]),
      .tpl_addr        (tpl_addr),
      .tpl_data        (tpl_data),
      .ext_read        (lane == 0 ? ext_read : 4'b0000),
      .ext_read_addr   (ext_read_addr),
      .bank_read_data  (read_data[lane]),
      .level           (level),
      .start           (start),
      .pose            (pose),
      .done            (done[lane]),
      .sums            (sums[lane]),
      .dropped         (dropped[lane])
    );

    logic [3:0]      pin_read;
    logic [3:0][8:0] pin_addr;

    assign pin_read = {u_lane.g_bank[3].enable, u_lane.g_bank[2].enable, u_lane.g_bank[1].enable, u_lane.g_bank[0].enable};
    assign pin_addr = {u_lane.g_bank[3].addr, u_lane.g_bank[2].addr, u_lane.g_bank[1].addr, u_lane.g_bank[0].addr};

    always @(negedge clk) begin
      if (measuring) begin
        if (|pin_read) begin
          if (first_read[lane] < 0) begin
            first_read[lane] = cycle;
          end
          last_read[lane] = cycle;
          if (cycle - start_cycle - 2 >= 0 && cycle - start_cycle - 2 < MAX_SAMPLES) begin
            seen_read[lane][cycle - start_cycle - 2] = pin_read;
            seen_addr[lane][cycle - start_cycle - 2] = pin_addr;
          end else begin
            stray_reads[lane]++;
          end
        end
        if (u_lane.u_template.enable) begin
          if (cycle - start_cycle - 4 >= 0 && cycle - start_cycle - 4 < MAX_SAMPLES) begin
            seen_tpl_read[lane][cycle - start_cycle - 4] = 1'b1;
            seen_tpl_addr[lane][cycle - start_cycle - 4] = u_lane.u_template.addr;
          end else begin
            stray_reads[lane]++;
          end
        end
        if (u_lane.u_address.sample_valid) begin
          if (first_slot[lane] < 0) begin
            first_slot[lane] = cycle;
          end
          last_slot[lane] = cycle;
          slots[lane]++;
        end
      end
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // PATTERN SOURCE
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  // WINDOW AND TEMPLATE
  logic [7:0]         pixels [3][96][96];  // [level][y][x]
  logic [7:0]         tpl_pixel [3][32][32];  // [level][row][entry]
  logic signed [11:0] tpl_gx [3][32][32];
  logic signed [11:0] tpl_gy [3][32][32];
  logic [63:0]        bank_model [4][512];

  function automatic int window_address(int lvl, int y, int w);
    int stride;
    int base;
    stride = ((96 >> lvl) / 8 + 1) / 2;
    base = lvl == 0 ? 0 : lvl == 1 ? WIN_BASE_L1 : WIN_BASE_L2;
    return base + (y >> 1) * stride + (w >> 1);
  endfunction

  function automatic int template_base(int lvl);
    return lvl == 0 ? 0 : lvl == 1 ? TPL_BASE_L1 : TPL_BASE_L2;
  endfunction

  task automatic make_pattern();
    for (int y = 0; y < 96; y++) begin
      for (int x = 0; x < 96; x++) begin
        pixels[0][y][x] = 8'(next_random());
      end
    end
    // Saturated corners and stripes exercise the extremes of the interpolators
    for (int y = 0; y < 10; y++) begin
      for (int x = 0; x < 10; x++) begin
        pixels[0][y][x] = 8'hFF;
        pixels[0][95 - y][95 - x] = 8'h00;
      end
    end
    for (int y = 40; y < 56; y++) begin
      for (int x = 0; x < 96; x++) begin
        pixels[0][y][x] = x[0] ? 8'hFF : 8'h00;
      end
    end
    for (int l = 1; l < 3; l++) begin
      for (int y = 0; y < (96 >> l); y++) begin
        for (int x = 0; x < (96 >> l); x++) begin
          pixels[l][y][x] = 8'((int'(pixels[l - 1][2 * y][2 * x]) + int'(pixels[l - 1][2 * y][2 * x + 1])
                                + int'(pixels[l - 1][2 * y + 1][2 * x]) + int'(pixels[l - 1][2 * y + 1][2 * x + 1]) + 2) >> 2);
        end
      end
    end
    for (int l = 0; l < 3; l++) begin
      for (int r = 0; r < (32 >> l); r++) begin
        for (int k = 0; k < (32 >> l); k++) begin
          tpl_pixel[l][r][k] = 8'(next_random());
          tpl_gx[l][r][k] = 12'(next_random());
          tpl_gy[l][r][k] = 12'(next_random());
        end
      end
      tpl_pixel[l][0][0] = 8'hFF;
      tpl_gx[l][0][0] = -12'sd2048;
      tpl_gy[l][0][0] = 12'sd2047;
      tpl_pixel[l][1][1] = 8'h00;
      tpl_gx[l][1][1] = 12'sd2047;
      tpl_gy[l][1][1] = -12'sd2048;
    end
  endtask

  task automatic load_window();
    for (int l = 0; l < 3; l++) begin
      for (int y = 0; y < (96 >> l); y++) begin
        for (int w = 0; w < (96 >> l) / 8; w++) begin
          int          bank;
          int          addr;
          logic [63:0] data;
          bank = (y % 2) * 2 + w % 2;
          addr = window_address(l, y, w);
          for (int i = 0; i < 8; i++) begin
            data[8 * i +: 8] = pixels[l][y][8 * w + i];
          end
          bank_model[bank][addr] = data;
          next_cycle();
          bank_write <= 4'(1 << bank);
          bank_write_addr[bank] <= 9'(addr);
          bank_write_data[bank] <= data;
        end
      end
    end
    next_cycle();
    bank_write <= '0;
  endtask

  task automatic load_template();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int l = 0; l < 3; l++) begin
        int size;
        int first;
        size = 32 >> l;
        first = lane_first_row(lane, l);
        for (int j = 0; j < lane_rows(lane, l) * size; j += 2) begin
          int r;
          int k;
          r = first + j / size;
          k = j % size;
          next_cycle();
          tpl_write <= LANES'(1 << lane);
          tpl_addr <= 9'(template_base(l) + j / 2);
          tpl_data <= {tpl_gy[l][r][k + 1], tpl_gx[l][r][k + 1], tpl_pixel[l][r][k + 1],
                       tpl_gy[l][r][k], tpl_gx[l][r][k], tpl_pixel[l][r][k]};
        end
      end
    end
    next_cycle();
    tpl_write <= '0;
  endtask

  // REFERENCE
  // The formulas of the specification, evaluated point by point
  longint expect_sums [LANES][6];
  int     expect_dropped [LANES];
  int     expect_samples [LANES];
  logic [3:0]      expect_read [LANES][MAX_SAMPLES];
  logic [3:0][8:0] expect_addr [LANES][MAX_SAMPLES];

  task automatic reference(input int lane, input int lvl, input logic [5:0][31:0] p);
    longint a;
    longint b;
    longint c;
    longint d;
    longint tx;
    longint ty;
    int     size;
    int     half;
    int     width;
    int     first;
    int     slot;
    bit     held [4];
    int     held_addr [4];
    a = longint'($signed(p[0]));
    b = longint'($signed(p[1]));
    c = longint'($signed(p[2]));
    d = longint'($signed(p[3]));
    tx = longint'($signed(p[4]));
    ty = longint'($signed(p[5]));
    size = 32 >> lvl;
    half = size / 2;
    width = 96 >> lvl;
    first = lane_first_row(lane, lvl);
    for (int j = 0; j < 6; j++) begin
      expect_sums[lane][j] = 0;
    end
    expect_dropped[lane] = 0;
    expect_samples[lane] = lane_rows(lane, lvl) * size;
    for (int j = 0; j < MAX_SAMPLES; j++) begin
      expect_read[lane][j] = '0;
      expect_addr[lane][j] = '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      held[bank] = 1'b0;
    end
    slot = 0;
    for (int r = first; r < first + lane_rows(lane, lvl); r++) begin
      for (int k = 0; k < size; k++) begin
        longint u;
        longint v;
        longint px;
        longint py;
        longint xi;
        longint yi;
        longint fx;
        longint fy;
        longint p00;
        longint p01;
        longint p10;
        longint p11;
        longint top;
        longint bottom;
        longint s;
        longint i4;
        longint e;
        longint ex;
        longint ey;
        longint wa;
        u = k - half;
        v = r - half;
        px = a * u + b * v + ((tx <<< 5) >>> lvl);
        py = c * u + d * v + ((ty <<< 5) >>> lvl);
        xi = px >>> 29;
        yi = py >>> 29;
        fx = (px >> 21) & 255;
        fy = (py >> 21) & 255;
        if (xi < 0 || xi > width - 2 || yi < 0 || yi > width - 2) begin
          expect_dropped[lane]++;
        end else begin
          p00 = longint'(pixels[lvl][yi][xi]);
          p01 = longint'(pixels[lvl][yi][xi + 1]);
          p10 = longint'(pixels[lvl][yi + 1][xi]);
          p11 = longint'(pixels[lvl][yi + 1][xi + 1]);
          top = p00 * (256 - fx) + p01 * fx;
          bottom = p10 * (256 - fx) + p11 * fx;
          s = top * (256 - fy) + bottom * fy;
          i4 = (s + 2048) >> 12;
          e = i4 - (longint'(tpl_pixel[lvl][r][k]) << 4);
          ex = longint'(tpl_gx[lvl][r][k]) * e;
          ey = longint'(tpl_gy[lvl][r][k]) * e;
          expect_sums[lane][0] += ex * u;
          expect_sums[lane][1] += ex * v;
          expect_sums[lane][2] += ey * u;
          expect_sums[lane][3] += ey * v;
          expect_sums[lane][4] += ex;
          expect_sums[lane][5] += ey;
          // Word wa + 1 only for a pair that crosses into it, and no read of the word a bank
          // last read in this iteration
          wa = xi >> 3;
          for (longint row = yi; row <= yi + 1; row++) begin
            for (longint w = wa; w <= wa + 1; w++) begin
              int bank;
              int addr;
              bank = int'(row % 2) * 2 + int'(w % 2);
              addr = window_address(lvl, int'(row), int'(w));
              if ((w == wa || xi % 8 == 7) && !(held[bank] && held_addr[bank] == addr)) begin
                expect_read[lane][slot][bank] = 1'b1;
                expect_addr[lane][slot][bank] = 9'(addr);
                held[bank] = 1'b1;
                held_addr[bank] = addr;
              end
            end
          end
        end
        slot++;
      end
    end
  endtask

  // ITERATION
  int samples_l0 = 0;
  int startup_l0 = 0;
  int drain_l0 = 0;
  int total_l0 = 0;

  task automatic iterate(input string name, input int lvl, input logic [5:0][31:0] p, input int gap);
    int   timeout;
    int   finished;
    int   pulses [LANES];
    logic [LANES-1:0][5:0][39:0] held_sums;
    logic [LANES-1:0][10:0]      held_dropped;

    for (int lane = 0; lane < LANES; lane++) begin
      reference(lane, lvl, p);
      first_read[lane] = -1;
      last_read[lane] = -1;
      first_slot[lane] = -1;
      last_slot[lane] = -1;
      slots[lane] = 0;
      done_cycle[lane] = -1;
      stray_reads[lane] = 0;
      pulses[lane] = 0;
      for (int j = 0; j < MAX_SAMPLES; j++) begin
        seen_read[lane][j] = '0;
        seen_addr[lane][j] = '0;
        seen_tpl_read[lane][j] = 1'b0;
        seen_tpl_addr[lane][j] = '0;
      end
    end

    repeat (gap) next_cycle();
    next_cycle();
    start_cycle = cycle;
    level <= 2'(lvl);
    pose <= p;
    start <= 1'b1;
    measuring <= 1'b1;
    next_cycle();
    start <= 1'b0;

    // Lanes with fewer rows finish first
    timeout = 0;
    finished = 0;
    while (finished < LANES && timeout < 2000) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (done[lane]) begin
          pulses[lane]++;
          if (done_cycle[lane] < 0) begin
            done_cycle[lane] = cycle;
            finished++;
          end
        end
      end
      timeout++;
    end
    check(finished == LANES, $sformatf("%s level %0d: done seen", name, lvl));
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (done[lane]) begin
        pulses[lane]++;
      end
      check(pulses[lane] == 1, $sformatf("%s level %0d lane %0d: done is a single pulse", name, lvl, lane));
    end
    held_sums = sums;
    held_dropped = dropped;
    for (int lane = 0; lane < LANES; lane++) begin
      string tag;
      int    errors;
      tag = $sformatf("%s level %0d lane %0d", name, lvl, lane);
      for (int j = 0; j < 6; j++) begin
        check(sums[lane][j] == 40'(expect_sums[lane][j]),
              $sformatf("%s: s%0d is %0d, expected %0d", tag, j, $signed(sums[lane][j]), expect_sums[lane][j]));
      end
      check(int'(dropped[lane]) == expect_dropped[lane],
            $sformatf("%s: dropped %0d, expected %0d", tag, dropped[lane], expect_dropped[lane]));
      check(slots[lane] == expect_samples[lane] && last_slot[lane] - first_slot[lane] + 1 == expect_samples[lane]
            && first_slot[lane] - start_cycle == 2,
            $sformatf("%s: %0d slots from cycle %0d to %0d after start", tag, slots[lane],
                      first_slot[lane] - start_cycle, last_slot[lane] - start_cycle));
      check(done_cycle[lane] == last_slot[lane] + 8,
            $sformatf("%s: done %0d cycles after the last slot", tag, done_cycle[lane] - last_slot[lane]));
      errors = stray_reads[lane];
      for (int j = 0; j < MAX_SAMPLES; j++) begin
        if (seen_read[lane][j] != expect_read[lane][j]) begin
          errors++;
        end
        for (int b = 0; b < 4; b++) begin
          if (expect_read[lane][j][b] && seen_addr[lane][j][b] != expect_addr[lane][j][b]) begin
            errors++;
          end
        end
        if (seen_tpl_read[lane][j] != (j < expect_samples[lane] && j % 2 == 0)) begin
          errors++;
        end
        if (seen_tpl_read[lane][j] && seen_tpl_addr[lane][j] != 9'(template_base(lvl) + j / 2)) begin
          errors++;
        end
      end
      check(errors == 0, $sformatf("%s: %0d bank reads differ from the bank map", tag, errors));
      if (expect_dropped[lane] == expect_samples[lane]) begin
        check(first_read[lane] < 0, $sformatf("%s: window read issued for a dropped sample", tag));
      end
    end

    repeat (gap) @(negedge clk);
    check(sums == held_sums && dropped == held_dropped, $sformatf("%s level %0d: results held", name, lvl));
    measuring <= 1'b0;

    if (lvl == 0 && expect_dropped[0] == 0 && samples_l0 == 0) begin
      samples_l0 = expect_samples[0];
      startup_l0 = first_read[0] - start_cycle;
      drain_l0 = done_cycle[0] - last_read[0];
      total_l0 = done_cycle[0] - start_cycle;
    end
  endtask

  // BANK ENABLES
  // Window bank enables of a lane in the last iteration, from the pins
  function automatic int bank_enables(input int lane, input int first_slot_index, input int count);
    int total;
    total = 0;
    for (int j = first_slot_index; j < first_slot_index + count; j++) begin
      total += $countones(seen_read[lane][j]);
    end
    return total;
  endfunction

  // With the identity pose sample k of a row sits at xi = W_l / 2 - T_l / 2 + k. At level 0 a row
  // reads its two words at the first sample and the two of word wa + 1 at each xi mod 8 = 7, and
  // nothing else: 10 enables. At levels 1 and 2 a row after the first still finds in the capture
  // flops words of its upper row, which the row before read as its lower row: 6 then 5 enables a
  // row at level 1 (one fewer at xi = 23), 4 then 2 at level 2 (one fewer at xi = 8 and at xi = 15).
  task automatic identity_enables(input int lvl);
    int size;
    int width;
    size = 32 >> lvl;
    width = 96 >> lvl;
    for (int lane = 0; lane < LANES; lane++) begin
      int errors;
      errors = 0;
      for (int row = 0; row < lane_rows(lane, lvl); row++) begin
        int expected;
        expected = lvl == 0 ? 10 : lvl == 1 ? (row == 0 ? 6 : 5) : (row == 0 ? 4 : 2);
        if (bank_enables(lane, row * size, size) != expected) begin
          errors++;
        end
        for (int k = 0; k < size; k++) begin
          int xi;
          xi = width / 2 - size / 2 + k;
          if (lvl == 0 && $countones(seen_read[lane][row * size + k]) != ((k == 0 || xi % 8 == 7) ? 2 : 0)) begin
            errors++;
          end
        end
      end
      check(errors == 0, $sformatf("identity level %0d lane %0d: %0d rows or samples off the read rule, %0d enables",
                                   lvl, lane, errors, bank_enables(lane, 0, MAX_SAMPLES)));
    end
  endtask

  // EXTERNAL READS
  // A read driven in cycle n must show on bank_read_data in cycle n + 2 and stay until the next one
  logic            ext_checking = 1'b0;
  logic [3:0]      ext_seen = '0;
  logic [3:0]      ext_read_1 = '0;
  logic [3:0]      ext_read_2 = '0;
  logic [3:0][8:0] ext_addr_1;
  logic [3:0][8:0] ext_addr_2;
  int              ext_errors = 0;
  int              ext_compares = 0;

  always @(negedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ext_read_2[b]) begin
        ext_seen[b] = 1'b1;
      end
      if (ext_checking && ext_seen[b]) begin
        ext_compares++;
        if (read_data[0][b] !== bank_model[b][ext_addr_2[b]]) begin
          ext_errors++;
        end
      end
      if (ext_read_2[b]) begin
        ext_read_2[b] = 1'b0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (ext_read_1[b]) begin
        ext_read_2[b] = 1'b1;
        ext_addr_2[b] = ext_addr_1[b];
      end
    end
    ext_read_1 = ext_read;
    ext_addr_1 = ext_read_addr;
  end

  task automatic external_reads(input string name);
    ext_errors = 0;
    ext_compares = 0;
    ext_seen = '0;
    next_cycle();
    ext_checking <= 1'b1;
    for (int i = 0; i < 300; i++) begin
      next_cycle();
      for (int b = 0; b < 4; b++) begin
        ext_read[b] <= next_random() % 3 != 0;
        ext_read_addr[b] <= 9'(next_random() % 384);
      end
    end
    next_cycle();
    ext_read <= '0;
    repeat (6) next_cycle();
    ext_checking <= 1'b0;
    check(ext_errors == 0 && ext_compares > 1000,
          $sformatf("%s: %0d of %0d external read compares wrong", name, ext_errors, ext_compares));
  endtask

  // POSES
  function automatic logic [31:0] q29(input real value);
    return 32'(longint'(value * 536870912.0));
  endfunction

  function automatic logic [31:0] q24(input real value);
    return 32'(longint'(value * 16777216.0));
  endfunction

  function automatic logic [5:0][31:0] make_pose(input real a, input real b, input real c, input real d,
                                                 input real tx, input real ty);
    return {q24(ty), q24(tx), q29(d), q29(c), q29(b), q29(a)};
  endfunction

  function automatic logic [5:0][31:0] random_pose();
    logic [5:0][31:0] p;
    p[0] = 32'(536870912 + longint'(next_random() % 375809638) - 187904819);
    p[1] = 32'(longint'(next_random() % 429496730) - 214748365);
    p[2] = 32'(longint'(next_random() % 429496730) - 214748365);
    p[3] = 32'(536870912 + longint'(next_random() % 375809638) - 187904819);
    p[4] = 32'(longint'(next_random() % 1778384896) - 83886080);
    p[5] = 32'(longint'(next_random() % 1778384896) - 83886080);
    return p;
  endfunction

  // SEQUENCE
  initial begin
    logic [5:0][31:0] poses [$];
    string            names [$];

    make_pattern();
    repeat (10) next_cycle();
    rst_n <= 1'b1;
    repeat (3) next_cycle();
    load_window();
    load_template();
    external_reads("after load");

    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 48.0, 48.0));
    names.push_back("identity");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 40.37, 55.71));
    names.push_back("translation");
    poses.push_back(make_pose(0.9396926, -0.3420201, 0.3420201, 0.9396926, 47.2, 49.9));
    names.push_back("rotation");
    poses.push_back(make_pose(1.31, 0.0, 0.0, 0.77, 48.6, 47.1));
    names.push_back("scale");
    poses.push_back(make_pose(0.0, -1.0, 1.0, 0.0, 51.3, 44.8));
    names.push_back("quarter turn");
    poses.push_back(make_pose(-1.05, 0.2, -0.15, 0.9, 46.0, 50.5));
    names.push_back("mirror");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 6.3, 48.0));
    names.push_back("left edge");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 85.6, 48.0));
    names.push_back("right edge");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 48.0, 3.2));
    names.push_back("top edge");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 48.0, 90.9));
    names.push_back("bottom edge");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 79.0, 79.0));
    names.push_back("last pixel inside");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 80.0, 80.0));
    names.push_back("last pixel outside");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, 16.0, 16.0));
    names.push_back("first pixel");
    poses.push_back(make_pose(1.0, 0.0, 0.0, 1.0, -100.0, 48.0));
    names.push_back("all outside");
    poses.push_back(make_pose(0.7, 0.6, -0.6, 0.7, 48.0, 48.0));
    names.push_back("corners");
    poses.push_back({32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000});
    names.push_back("most negative");
    poses.push_back({32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF});
    names.push_back("most positive");
    poses.push_back({32'h0C00_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000});
    names.push_back("collapsed");
    for (int i = 0; i < 8; i++) begin
      poses.push_back(random_pose());
      names.push_back($sformatf("random %0d", i));
    end

    for (int i = 0; i < poses.size(); i++) begin
      for (int l = 2; l >= 0; l--) begin
        iterate(names[i], l, poses[i], (i + l) % 5);
        if (names[i] == "identity") begin
          identity_enables(l);
        end
      end
    end

    // Every sample at one point: only the first sample reads. NCC reads between two such
    // iterations change lane 0's capture flops, so the second iteration must read again.
    for (int i = 0; i < 2; i++) begin
      logic [5:0][31:0] point;
      point = make_pose(0.0, 0.0, 0.0, 0.0, i == 0 ? 40.3 : 47.6, 40.6);
      iterate($sformatf("one point %0d", i), 0, point, 1);
      external_reads($sformatf("between one-point iterations %0d", i));
      iterate($sformatf("one point %0d again", i), 0, point, 1);
      for (int lane = 0; lane < LANES; lane++) begin
        check(bank_enables(lane, 0, MAX_SAMPLES) == (i == 0 ? 2 : 4),
              $sformatf("one point %0d lane %0d: %0d bank enables", i, lane, bank_enables(lane, 0, MAX_SAMPLES)));
      end
    end

    external_reads("after iterations");

    $display("level-0 iteration, %0d samples a lane: first address %0d cycles after start, done %0d cycles after the last address, done %0d cycles after start",
             samples_l0, startup_l0, drain_l0, total_l0);
    $display("vtt_lk_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "vtt_lk_lane_tb FAILED");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "vtt_lk_lane_tb: timeout");
  end

endmodule
