// Unit bench of the update unit against a bit-exact model of its arithmetic.
module vtt_update_tb;
  import vtt_pkg::*;

  localparam int LATENCY = 53;
  localparam int RUNS = 400;

  typedef logic [5:0][31:0] pose_t;
  typedef logic [LANES-1:0][5:0][39:0] sums_t;
  typedef logic [20:0][31:0] hessian_t;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [1:0]             level = '0;
  logic [2:0][20:0][31:0] hinv = '0;
  logic [31:0]            thresh_a = '0;
  logic [31:0]            thresh_t = '0;
  logic                   pose_load = 1'b0;
  pose_t                  predicted = '0;
  logic                   peak_valid = 1'b0;
  logic signed [4:0]      peak_dx = '0;
  logic signed [4:0]      peak_dy = '0;
  logic                   start = 1'b0;
  sums_t                  lane_sums = '0;
  logic                   done;
  logic                   converged;
  pose_t                  pose;

  vtt_update dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .level      (level),
    .hinv       (hinv),
    .thresh_a   (thresh_a),
    .thresh_t   (thresh_t),
    .pose_load  (pose_load),
    .predicted  (predicted),
    .peak_valid (peak_valid),
    .peak_dx    (peak_dx),
    .peak_dy    (peak_dy),
    .start      (start),
    .lane_sums  (lane_sums),
    .done       (done),
    .converged  (converged),
    .pose       (pose)
  );

  always #5 clk = !clk;

  // REFERENCE
  function automatic logic signed [31:0] sat32(logic signed [127:0] value);
    if (value > 128'sh7fff_ffff) begin
      return 32'sh7fff_ffff;
    end
    if (value < -128'sh8000_0000) begin
      return -32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic signed [127:0] wide(logic signed [31:0] value);
    return 128'(value);
  endfunction

  function automatic logic [63:0] magnitude(logic signed [31:0] value);
    logic signed [63:0] extended;
    extended = 64'(value);
    return extended < 0 ? 64'(-extended) : 64'(extended);
  endfunction

  // Increment from the lanes' sums
  function automatic void reference_increment(sums_t sums, hessian_t h, int lvl, output logic signed [31:0] delta [6]);
    logic signed [40:0]  b [6];
    logic signed [127:0] row_sum;
    int                  word [6][6];
    int                  index;

    index = 0;
    for (int r = 0; r < 6; r++) begin
      for (int c = r; c < 6; c++) begin
        word[r][c] = index;
        word[c][r] = index;
        index++;
      end
    end

    for (int k = 0; k < 6; k++) begin
      b[k] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        b[k] = b[k] + 41'($signed(sums[lane][k]));
      end
    end

    for (int j = 0; j < 6; j++) begin
      row_sum = '0;
      for (int k = 0; k < 6; k++) begin
        row_sum = row_sum + 128'($signed(h[word[j][k]])) * 128'(b[k]);
      end
      delta[j] = sat32(j < 4 ? row_sum >>> 18 : row_sum >>> (23 - lvl));
    end
  endfunction

  function automatic logic reference_converged(logic signed [31:0] delta [6], logic [31:0] limit_a, logic [31:0] limit_t);
    logic result;
    result = 1'b1;
    for (int j = 0; j < 6; j++) begin
      if (magnitude(delta[j]) >= 64'(j < 4 ? limit_a : limit_t)) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic pose_t reference_compose(pose_t p, logic signed [31:0] delta [6]);
    logic signed [127:0] a;
    logic signed [127:0] b;
    logic signed [127:0] c;
    logic signed [127:0] d;
    logic signed [127:0] tx;
    logic signed [127:0] ty;
    logic signed [127:0] da;
    logic signed [127:0] db;
    logic signed [127:0] dc;
    logic signed [127:0] dd;
    logic signed [127:0] dtx;
    logic signed [127:0] dty;
    pose_t               result;

    a = wide($signed(p[0]));
    b = wide($signed(p[1]));
    c = wide($signed(p[2]));
    d = wide($signed(p[3]));
    tx = wide($signed(p[4]));
    ty = wide($signed(p[5]));
    da = wide(delta[0]);
    db = wide(delta[1]);
    dc = wide(delta[2]);
    dd = wide(delta[3]);
    dtx = wide(delta[4]);
    dty = wide(delta[5]);

    result[0] = sat32(a - ((a * da + b * dc) >>> 29));
    result[1] = sat32(b - ((a * db + b * dd) >>> 29));
    result[2] = sat32(c - ((c * da + d * dc) >>> 29));
    result[3] = sat32(d - ((c * db + d * dd) >>> 29));
    result[4] = sat32(tx - ((a * dtx + b * dty) >>> 29));
    result[5] = sat32(ty - ((c * dtx + d * dty) >>> 29));
    return result;
  endfunction

  function automatic pose_t reference_load(pose_t p, logic valid, logic signed [4:0] dx, logic signed [4:0] dy);
    pose_t result;
    result = p;
    if (valid) begin
      result[4] = sat32(wide($signed(p[4])) + (wide(32'(dx)) <<< 26));
      result[5] = sat32(wide($signed(p[5])) + (wide(32'(dy)) <<< 26));
    end
    return result;
  endfunction

  // STIMULUS
  int errors = 0;
  int saturated_increments = 0;
  int saturated_poses = 0;
  int converged_runs = 0;
  int level_runs [3] = '{0, 0, 0};
  int boundary_runs = 0;

  // Profile 0 keeps the increments in range, 1 is uniform, 2 leans on
  // extremes, 3 is profile 0 with the low bits of row 0 on a rounding edge
  function automatic logic [31:0] random_word(int profile);
    if (profile == 1 || profile == 2) begin
      case ($urandom_range(0, 9))
        0: return 32'h7fff_ffff;
        1: return 32'h8000_0000;
        2: return 32'h0000_0000;
        3: return 32'hffff_ffff;
        default: ;
      endcase
    end
    case (profile)
      1: return $urandom;
      2: return 32'($signed(12'($urandom)));
      default: return 32'($signed(16'($urandom)));
    endcase
  endfunction

  function automatic logic [39:0] random_sum(int profile);
    if (profile == 1 || profile == 2) begin
      case ($urandom_range(0, 9))
        0: return 40'h7f_ffff_ffff;
        1: return 40'h80_0000_0000;
        2: return 40'h00_0000_0000;
        default: ;
      endcase
    end
    case (profile)
      1: return 40'({$urandom, $urandom});
      2: return 40'($signed(37'({$urandom, $urandom})));
      default: return 40'($signed(28'($urandom)));
    endcase
  endfunction

  function automatic logic [31:0] random_pose_word(int index, int profile);
    if (profile == 1) begin
      return random_word(1);
    end
    if (index == 0 || index == 3) begin
      return 32'h2000_0000 + 32'($signed(24'($urandom)));
    end
    if (index < 4) begin
      return 32'($signed(24'($urandom)));
    end
    return 32'h3000_0000 + 32'($signed(28'($urandom)));
  endfunction

  task automatic check_pose(pose_t expected, string what);
    if (pose !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL %s: pose %h expected %h", what, pose, expected);
      end
    end
  endtask

  task automatic load_pose(pose_t p, logic valid, logic signed [4:0] dx, logic signed [4:0] dy);
    @(negedge clk);
    predicted = p;
    peak_valid = valid;
    peak_dx = dx;
    peak_dy = dy;
    pose_load = 1'b1;
    @(negedge clk);
    pose_load = 1'b0;
    predicted = ~p;
    peak_valid = !valid;
    check_pose(reference_load(p, valid, dx, dy), "pose_load");
  endtask

  task automatic run_update(int profile, int lvl, int boundary, logic chained, logic idle_after);
    hessian_t            h;
    sums_t               sums;
    logic signed [31:0]  delta [6];
    logic [63:0]         largest_a;
    logic [63:0]         largest_t;
    pose_t               previous;
    pose_t               expected;
    logic                expected_converged;
    int                  cycles;
    logic signed [127:0] partial;
    logic signed [127:0] b;

    for (int i = 0; i < 21; i++) begin
      h[i] = random_word(profile);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 6; k++) begin
        sums[lane][k] = random_sum(profile);
      end
    end

    // With H05 = 1, b5 sets S0 to just below or on a multiple of 2^18, so
    // that an error in any low bit of a product moves da
    if (profile == 3) begin
      h[5] = 32'd1;
      partial = '0;
      for (int k = 0; k < 5; k++) begin
        b = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          b = b + 128'($signed(sums[lane][k]));
        end
        partial = partial + 128'($signed(h[k])) * b;
      end
      b = 128'($signed(18'(-int'($urandom_range(0, 1)) - int'(partial[17:0])))) + (128'($signed(8'($urandom))) <<< 18);
      for (int lane = 1; lane < LANES; lane++) begin
        b = b - 128'($signed(sums[lane][5]));
      end
      sums[0][5] = 40'(b);
    end
    reference_increment(sums, h, lvl, delta);

    if (!chained) begin
      @(negedge clk);
    end
    level = 2'(lvl);
    for (int l = 0; l < 3; l++) begin
      hinv[l] = l == lvl ? h : ~h;
    end
    lane_sums = sums;
    if (boundary != 0) begin
      largest_a = 0;
      largest_t = 0;
      for (int j = 0; j < 6; j++) begin
        if (j < 4 && magnitude(delta[j]) > largest_a) begin
          largest_a = magnitude(delta[j]);
        end
        if (j >= 4 && magnitude(delta[j]) > largest_t) begin
          largest_t = magnitude(delta[j]);
        end
      end
      thresh_a = 32'(largest_a + 64'($urandom_range(0, 1)));
      thresh_t = 32'(largest_t + 64'($urandom_range(0, 1)));
      if (largest_a == 64'h8000_0000 || largest_t == 64'h8000_0000) begin
        thresh_a = 32'hffff_ffff;
      end
      boundary_runs++;
    end else begin
      thresh_a = $urandom_range(0, 3) == 0 ? '0 : random_word(1);
      thresh_t = $urandom_range(0, 3) == 0 ? 32'hffff_ffff : random_word(1);
    end

    previous = pose;
    expected = reference_compose(previous, delta);
    expected_converged = reference_converged(delta, thresh_a, thresh_t);

    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles <= LATENCY) begin
      check_pose(previous, "pose before done");
      @(negedge clk);
      cycles++;
    end

    if (cycles != LATENCY || !done) begin
      errors++;
      $display("FAIL done after %0d cycles, expected %0d", cycles, LATENCY);
    end
    check_pose(expected, $sformatf("update level %0d profile %0d", lvl, profile));
    if (converged !== expected_converged) begin
      errors++;
      $display("FAIL converged %b expected %b", converged, expected_converged);
    end

    for (int j = 0; j < 6; j++) begin
      if (delta[j] == 32'sh7fff_ffff || delta[j] == -32'sh8000_0000) begin
        saturated_increments++;
      end
      if (expected[j] != previous[j] && (expected[j] == 32'h7fff_ffff || expected[j] == 32'h8000_0000)) begin
        saturated_poses++;
      end
    end
    if (expected_converged) begin
      converged_runs++;
    end
    level_runs[lvl]++;

    // Nothing moves until the next command
    if (!idle_after) begin
      return;
    end
    hinv = ~hinv;
    lane_sums = ~lane_sums;
    repeat (3) begin
      @(negedge clk);
      check_pose(expected, "pose after done");
      if (done) begin
        errors++;
        $display("FAIL done longer than one cycle");
      end
    end
  endtask

  initial begin
    pose_t p;
    int    profile;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Peak moves, including saturation at both ends
    for (int i = 0; i < 40; i++) begin
      for (int j = 0; j < 6; j++) begin
        p[j] = random_word(1);
      end
      load_pose(p, 1'($urandom), 5'($signed($urandom_range(0, 16)) - 8), 5'($signed($urandom_range(0, 16)) - 8));
    end
    p = '0;
    p[4] = 32'h7fff_ffff;
    p[5] = 32'h8000_0000;
    load_pose(p, 1'b1, 5'sd8, -5'sd8);
    load_pose(p, 1'b1, -5'sd8, 5'sd8);

    for (int run = 0; run < RUNS; run++) begin
      profile = run % 4;
      if (run % 4 == 0) begin
        for (int j = 0; j < 6; j++) begin
          p[j] = random_pose_word(j, profile);
        end
        load_pose(p, 1'($urandom), 5'($signed($urandom_range(0, 16)) - 8), 5'($signed($urandom_range(0, 16)) - 8));
      end
      run_update(profile, $urandom_range(0, 2), int'(run % 5 == 2), 1'b0, 1'b1);
    end

    // Starts in the cycle of done
    run_update(0, 2, 0, 1'b0, 1'b0);
    run_update(0, 1, 0, 1'b1, 1'b0);
    run_update(1, 0, 0, 1'b1, 1'b1);

    $display("runs %0d, levels %0d/%0d/%0d, converged %0d, boundary %0d, saturated increments %0d, saturated poses %0d",
             RUNS, level_runs[0], level_runs[1], level_runs[2], converged_runs, boundary_runs,
             saturated_increments, saturated_poses);
    if (converged_runs == 0 || saturated_increments == 0 || saturated_poses == 0 || converged_runs == RUNS) begin
      errors++;
      $display("FAIL stimulus did not reach every case");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
