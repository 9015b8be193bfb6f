// Unit bench for vtt_ncc: the peak against a bit-exact search, with a two-cycle bank model.
module vtt_ncc_tb;
  import vtt_pkg::*;

  localparam int W2 = WIN_SIZE / 4;
  localparam int ONE = 1 << 29;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  tpl_write = 1'b0;
  logic [4:0]            tpl_index = '0;
  logic [15:0]           tpl_pixels = '0;
  logic                  start = 1'b0;
  logic [5:0][31:0]      pose = '0;
  logic [3:0]            bank_read;
  logic [3:0][8:0]       bank_read_addr;
  logic [3:0][63:0]      bank_read_data;
  logic                  done;
  logic                  peak_valid;
  logic signed [4:0]     peak_dx;
  logic signed [4:0]     peak_dy;
  logic [31:0]           peak_num;
  logic [31:0]           peak_var;

  always #5 clk = !clk;

  vtt_ncc dut (.*);

  int errors = 0;

  // Loop bounds held in variables, so that the simulator keeps the bench's loops rolled
  int points;
  int range;
  int size;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // BANK MODEL
  // Level-2 words at the bank map's places, everything else random. The SRAM output changes
  // after a read and the lane's capture flop takes it one cycle later.
  logic [7:0]       image [W2][W2];
  logic [63:0]      bank [4][512];
  logic [3:0][63:0] sram_out;
  int               reads;

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst_n && bank_read[b]) begin
        reads++;
        sram_out[b] <= bank[b][bank_read_addr[b]];
        // Odd-word banks hold only word 1 of each level-2 row, at the even address
        if (bank_read_addr[b] < 9'(WIN_BASE_L2) || bank_read_addr[b] >= 9'(WIN_BASE_L2 + W2)
            || (b[0] && bank_read_addr[b][0] != 1'b0)) begin
          $error("read outside level 2: bank %0d address %0d", b, bank_read_addr[b]);
          errors++;
        end
      end
    end
    if (rst_n && (bank_read[1:0] != '0) && (bank_read[3:2] != '0)) begin
      $error("reads of both row parities in one cycle");
      errors++;
    end
    bank_read_data <= sram_out;
  end

  task automatic fill_banks();
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        bank[b][a] = {$urandom, $urandom};
      end
    end
    for (int y = 0; y < size; y++) begin
      for (int w = 0; w < size / 8; w++) begin
        logic [63:0] word;
        for (int i = 0; i < 8; i++) begin
          word[8*i +: 8] = image[y][8*w+i];
        end
        bank[(y % 2) * 2 + (w % 2)][WIN_BASE_L2 + (y >> 1) * 2 + (w >> 1)] = word;
      end
    end
  endtask

  // TEMPLATE
  logic [7:0] template [64];

  task automatic load_template();
    for (int i = 0; i < 32; i++) begin
      while ($urandom % 4 == 0) begin
        @(negedge clk);
        tpl_write = 1'b0;
      end
      @(negedge clk);
      tpl_write = 1'b1;
      tpl_index = 5'(i);
      tpl_pixels = {template[2*i+1], template[2*i]};
    end
    @(negedge clk);
    tpl_write = 1'b0;
  endtask

  // REFERENCE SEARCH
  // The specification's formulas at full width, candidates in raster order
  typedef struct {
    bit              valid;
    int              dx;
    int              dy;
    longint          num;
    longint          variance;
    int              valid_count;
    int              outside_count;
    int              flat_count;
    int              positive_count;
    bit              tie;
    bit              first_flat;
    int              reads;
  } result_t;

  function automatic result_t reference();
    result_t r;
    int      near_x [64];
    int      near_y [64];
    longint  sum_t;
    longint  best_num;
    longint  best_var;
    r = '{default: 0};
    sum_t = 0;
    for (int p = 0; p < points; p++) begin
      longint u;
      longint v;
      longint x;
      longint y;
      u = (p % 8) - 4;
      v = (p / 8) - 4;
      x = longint'(signed'(pose[0])) * u + longint'(signed'(pose[1])) * v + ((longint'(signed'(pose[4])) <<< 5) >>> 2);
      y = longint'(signed'(pose[2])) * u + longint'(signed'(pose[3])) * v + ((longint'(signed'(pose[5])) <<< 5) >>> 2);
      near_x[p] = int'((x + (longint'(1) <<< 28)) >>> 29);
      near_y[p] = int'((y + (longint'(1) <<< 28)) >>> 29);
      sum_t += longint'(template[p]);
    end
    // Each pass reads the words that hold its four pixels, where they lie inside level 2
    for (int dy = -range; dy <= range; dy++) begin
      for (int dx = -range; dx <= range; dx += 4) begin
        for (int p = 0; p < points; p++) begin
          int y;
          int first;
          int last;
          y = near_y[p] + dy;
          first = near_x[p] + dx;
          last = first + 3;
          if (first < 0) first = 0;
          if (last > size - 1) last = size - 1;
          if (y >= 0 && y < size && first <= last) begin
            r.reads += (last >> 3) - (first >> 3) + 1;
          end
        end
      end
    end

    best_num = 0;
    best_var = 0;
    for (int dy = -range; dy <= range; dy++) begin
      for (int dx = -range; dx <= range; dx++) begin
        bit     all_in;
        longint si;
        longint sii;
        longint sit;
        longint num;
        longint variance;
        all_in = 1'b1;
        si = 0;
        sii = 0;
        sit = 0;
        for (int p = 0; p < points; p++) begin
          int x;
          int y;
          x = near_x[p] + dx;
          y = near_y[p] + dy;
          if (x < 0 || x >= size || y < 0 || y >= size) begin
            all_in = 1'b0;
          end else begin
            si += longint'(image[y][x]);
            sii += longint'(image[y][x]) * longint'(image[y][x]);
            sit += longint'(image[y][x]) * longint'(template[p]);
          end
        end
        num = 64 * sit - si * sum_t;
        variance = 64 * sii - si * si;
        if (!all_in) begin
          r.outside_count++;
        end else if (variance <= 0) begin
          r.flat_count++;
          if (dx == -range && dy == -range) begin
            r.first_flat = 1'b1;
          end
        end else begin
          logic signed [127:0] left;
          logic signed [127:0] right;
          r.valid_count++;
          if (num > 0) begin
            r.positive_count++;
          end
          left = 128'(num) * 128'(num < 0 ? -num : num) * 128'(best_var);
          right = 128'(best_num) * 128'(best_num < 0 ? -best_num : best_num) * 128'(variance);
          if (r.valid && left == right) begin
            r.tie = 1'b1;
          end
          if (!r.valid || left > right) begin
            r.valid = 1'b1;
            r.dx = dx;
            r.dy = dy;
            best_num = num;
            best_var = variance;
            r.tie = 1'b0;
          end
        end
      end
    end
    r.num = best_num;
    r.variance = best_var;
    return r;
  endfunction

  // SEARCH RUN
  int min_cycles = 1 << 30;
  int max_cycles = 0;

  task automatic search(input string name, output result_t r);
    int cycles;
    fill_banks();
    r = reference();
    reads = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    check(done, {name, ": no done"});
    check(reads == r.reads, $sformatf("%s: %0d bank reads, expected %0d", name, reads, r.reads));
    if (cycles < min_cycles) min_cycles = cycles;
    if (cycles > max_cycles) max_cycles = cycles;

    check(peak_valid == r.valid, $sformatf("%s: peak_valid %0d, expected %0d", name, peak_valid, r.valid));
    if (r.valid) begin
      check(int'(peak_dx) == r.dx && int'(peak_dy) == r.dy,
            $sformatf("%s: peak at (%0d, %0d), expected (%0d, %0d)", name, peak_dx, peak_dy, r.dx, r.dy));
      check(peak_num == 32'(r.num), $sformatf("%s: num %0d, expected %0d", name, signed'(peak_num), r.num));
      check(peak_var == 32'(r.variance), $sformatf("%s: var %0d, expected %0d", name, peak_var, r.variance));
    end else begin
      check(peak_dx == '0 && peak_dy == '0 && peak_num == '0 && peak_var == '0,
            {name, ": outputs not zero with no valid peak"});
    end
    $display("%s: %0d cycles, %0d reads, valid %0d at (%0d, %0d) num %0d var %0d; candidates valid %0d, outside %0d, flat %0d, positive %0d%s",
             name, cycles, reads, peak_valid, peak_dx, peak_dy, signed'(peak_num), peak_var,
             r.valid_count, r.outside_count, r.flat_count, r.positive_count, r.tie ? ", tie" : "");

    // Outputs hold, and the gated clock is stopped, until the next start
    begin
      logic [31:0] held_num;
      logic [31:0] held_var;
      logic [4:0]  held_dx;
      held_num = peak_num;
      held_var = peak_var;
      held_dx = peak_dx;
      repeat (10) begin
        @(negedge clk);
        check(!done && peak_num == held_num && peak_var == held_var && peak_dx == held_dx,
              {name, ": outputs changed after done"});
      end
    end
  endtask

  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // POSES AND PICTURES
  task automatic set_pose(input real scale, input real angle, input real tx, input real ty);
    pose[0] = 32'(longint'(scale * $cos(angle) * ONE));
    pose[1] = 32'(-longint'(scale * $sin(angle) * ONE));
    pose[2] = 32'(longint'(scale * $sin(angle) * ONE));
    pose[3] = 32'(longint'(scale * $cos(angle) * ONE));
    pose[4] = 32'(longint'(tx * (1 << 24)));
    pose[5] = 32'(longint'(ty * (1 << 24)));
  endtask

  task automatic random_image();
    for (int y = 0; y < size; y++) begin
      for (int x = 0; x < size; x++) begin
        image[y][x] = 8'($urandom);
      end
    end
  endtask

  task automatic random_template();
    for (int p = 0; p < points; p++) begin
      template[p] = 8'($urandom);
    end
  endtask

  // The template as the image around level-2 pixel (12 + dx, 12 + dy), for the centred identity pose
  task automatic template_from_image(input int dx, input int dy);
    for (int p = 0; p < points; p++) begin
      template[p] = image[12 + dy + p / 8 - 4][12 + dx + p % 8 - 4];
    end
  endtask

  // CASES
  localparam int CASES = 37;

  int edges [8][2] = '{'{-8, 0}, '{8, 0}, '{0, -8}, '{0, 8}, '{-8, -8}, '{8, -8}, '{-8, 8}, '{8, 8}};

  // Sets the picture, template and pose of a case and names it
  task automatic prepare(input int k, output string name, output bit new_template);
    new_template = 1'b1;
    if (k == 0) begin
      name = "random template, identity pose";
      set_pose(1.0, 0.0, 48.0, 48.0);
      random_image();
      random_template();
    end else if (k <= 8) begin
      name = $sformatf("peak at (%0d, %0d)", edges[k-1][0], edges[k-1][1]);
      random_image();
      template_from_image(edges[k-1][0], edges[k-1][1]);
    end else if (k == 9) begin
      name = "scale 1.6, rotation 0.5 rad";
      random_image();
      template_from_image(1, -2);
      set_pose(1.6, 0.5, 48.0, 48.0);
    end else if (k == 10) begin
      name = "scale 0.8, rotation -2.2 rad";
      new_template = 1'b0;
      set_pose(0.8, -2.2, 40.5, 55.25);
    end else if (k == 11) begin
      name = "scale 1.25, near the left edge";
      new_template = 1'b0;
      set_pose(1.25, 0.0, 20.0, 70.0);
    end else if (k == 12) begin
      name = "template left of the window";
      new_template = 1'b0;
      set_pose(1.0, 0.0, -30.0, 48.0);
    end else if (k == 13) begin
      name = "scale 1.5, half-pixel positions";
      new_template = 1'b0;
      set_pose(1.5, 0.0, 47.5, 46.0);
    end else if (k == 14) begin
      name = "flat first candidate";
      set_pose(1.0, 0.0, 48.0, 48.0);
      random_image();
      for (int y = 0; y < 8; y++) begin
        for (int x = 0; x < 8; x++) begin
          image[y][x] = 8'd90;
        end
      end
      random_template();
    end else if (k == 15) begin
      name = "flat window";
      new_template = 1'b0;
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          image[y][x] = 8'd77;
        end
      end
    end else if (k == 16) begin
      // Columns dx = 0 and 1 see the same pixels, constant along x
      name = "tie within one pass";
      random_image();
      for (int y = 0; y < size; y++) begin
        logic [7:0] level;
        level = 8'($urandom);
        for (int x = 8; x <= 16; x++) begin
          image[y][x] = level;
        end
      end
      template_from_image(0, 3);
    end else if (k == 17) begin
      // The image rises where the template falls
      name = "only negative correlation";
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          image[y][x] = 8'(((x + y) * (x + y)) / 9);
        end
      end
      for (int p = 0; p < points; p++) begin
        template[p] = 8'(200 - 10 * (p % 8 + p / 8));
      end
    end else if (k < 33) begin
      int scale;
      int angle;
      int tx;
      int ty;
      name = $sformatf("random pose %0d", k - 18);
      scale = 6 + $urandom % 10;
      angle = int'($urandom % 629) - 314;
      tx = 4000 + $urandom % 1600;
      ty = 4000 + $urandom % 1600;
      random_image();
      random_template();
      set_pose(0.1 * scale, 0.01 * angle, 0.01 * tx, 0.01 * ty);
    end else begin
      name = $sformatf("random pose words %0d", k - 33);
      new_template = 1'b0;
      pose = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // Checks that the case is what its name says, on the reference
  task automatic check_case(input int k, input result_t r);
    if (k == 0) begin
      check(r.outside_count == 0, "identity pose: candidates outside");
    end else if (k <= 8) begin
      check(r.valid && r.dx == edges[k-1][0] && r.dy == edges[k-1][1], "planted peak not the best in the reference");
    end else if (k <= 11) begin
      check(r.outside_count > 0 && r.valid_count > 0, "pose case: no candidate outside, or none valid");
    end else if (k == 12) begin
      check(!r.valid, "template left of the window: valid peak in the reference");
    end else if (k == 14) begin
      check(r.first_flat && r.valid, "flat first candidate: first candidate not flat in the reference");
    end else if (k == 15) begin
      check(!r.valid && r.flat_count == 289, "flat window: valid candidate in the reference");
    end else if (k == 16) begin
      check(r.tie && r.valid && r.dx == 0 && r.dy == 3, "tie case: no tie at (0, 3) in the reference");
    end else if (k == 17) begin
      check(r.valid && r.positive_count == 0, "negative case: positive candidates in the reference");
    end
  endtask

  initial begin
    #20ms;
    $fatal(1, "vtt_ncc bench timed out");
  end

  initial begin
    result_t r;
    string   name;
    bit      new_template;
    int      idle_edges;

    points = 64;
    range = NCC_RANGE;
    size = W2;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!peak_valid && peak_num == '0 && peak_var == '0, "outputs not zero after reset");
    set_pose(1.0, 0.0, 48.0, 48.0);

    for (int k = 0; k < CASES; k++) begin
      prepare(k, name, new_template);
      if (new_template) begin
        load_template();
      end
      search(name, r);
      check_case(k, r);
    end

    idle_edges = gated_edges;
    repeat (50) @(negedge clk);
    check(gated_edges == idle_edges, "correlator clock runs while idle");

    $display("NCC search: %0d to %0d cycles from start to done", min_cycles, max_cycles);
    if (errors == 0) begin
      $display("PASS vtt_ncc");
    end else begin
      $display("FAIL vtt_ncc: %0d errors", errors);
      $fatal(1, "vtt_ncc bench failed");
    end
    $finish;
  end

endmodule
