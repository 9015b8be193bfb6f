// Gauss-Newton increment, convergence test and inverse composition of the pose.
module vtt_update
  import vtt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  level,
  input  logic [2:0][20:0][31:0]      hinv,
  input  logic [31:0]                 thresh_a,
  input  logic [31:0]                 thresh_t,
  input  logic                        pose_load,
  input  logic [5:0][31:0]            predicted,
  input  logic                        peak_valid,
  input  logic signed [4:0]           peak_dx,
  input  logic signed [4:0]           peak_dy,
  input  logic                        start,
  input  logic [LANES-1:0][5:0][39:0] lane_sums,
  output logic                        done,
  output logic                        converged,
  output logic [5:0][31:0]            pose
);

  // SCHEDULE
  // Step 0 is the cycle of start. Products are issued in steps 0 to 47, the
  // 36 of H*b row by row and then the 12 of the composition pair by pair. A
  // product issued in step s is in the accumulator at the end of step s + 4.
  localparam int HESSIAN_PRODUCTS = 36;
  localparam int ACCUMULATE_DELAY = 4;
  localparam int ROW_CAPTURE = 10;
  localparam int PAIR_CAPTURE = 42;
  localparam int LAST_STEP = 52;

  function automatic logic signed [31:0] saturate(logic signed [57:0] value);
    if (value > 58'sh7fff_ffff) begin
      return 32'sh7fff_ffff;
    end
    if (value < -58'sh8000_0000) begin
      return -32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // Word of the upper triangle for each product of H*b, row by row
  function automatic logic [HESSIAN_PRODUCTS-1:0][4:0] hinv_order();
    int first;
    int second;
    for (int row = 0; row < 6; row++) begin
      for (int column = 0; column < 6; column++) begin
        first = row < column ? row : column;
        second = row < column ? column : row;
        hinv_order[6*row + column] = 5'(first * 6 - (first * (first - 1)) / 2 + second - first);
      end
    end
  endfunction

  localparam logic [HESSIAN_PRODUCTS-1:0][4:0] HINV_ORDER = hinv_order();

  // STEP COUNTER
  // The operand selects are registers of their own, loaded from the next step with the
  // counter, so that no decode of step stands ahead of the multiplier's inputs.
  logic       active;
  logic [5:0] step;
  logic [5:0] step_next;
  logic       working;
  logic       control_clk;

  assign working = start || active;
  assign step_next = !active ? 6'd1 : step == 6'(LAST_STEP) ? '0 : step + 6'd1;

  vtt_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (working),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // OPERAND SELECTS
  // Row by row in H*b, pair by pair in the composition. A step's select is a function of
  // the step alone; selects of the other phase are not used.
  // a and b serve AD11, AD12, Ad1; c and d serve AD21, AD22, Ad2
  function automatic logic [13:0] operand_select(logic [5:0] at);
    logic [3:0] pair_term;
    logic [2:0] pair;
    logic [1:0] pose_select;
    logic [2:0] increment_select;
    logic [4:0] hinv_select;
    pair_term = 4'(at - 6'(HESSIAN_PRODUCTS));
    pair = pair_term[3:1];
    pose_select = {pair == 3'd2 || pair == 3'd3 || pair == 3'd5, pair_term[0]};
    increment_select = pair >= 3'd4 ? {2'b10, pair_term[0]} : {1'b0, pair_term[0], pair[0]};
    hinv_select = at < 6'(HESSIAN_PRODUCTS) ? HINV_ORDER[at] : '0;
    return {at >= 6'(HESSIAN_PRODUCTS), 3'(int'(at) % 6), hinv_select, at < 6'(HESSIAN_PRODUCTS) ? 2'b00 : pose_select,
            at < 6'(HESSIAN_PRODUCTS) ? 3'b000 : increment_select};
  endfunction

  logic       compose_step;      // step >= HESSIAN_PRODUCTS
  logic [2:0] term_column;       // step % 6
  logic [4:0] hinv_select;
  logic [1:0] pose_select;
  logic [2:0] increment_select;

  // Start stays a load condition. Scan shift holds the gate open, and the counter must
  // not start there.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      {compose_step, term_column, hinv_select, pose_select, increment_select} <= operand_select('0);
    end else if (active || start) begin
      active <= !active || step != 6'(LAST_STEP);
      step <= step_next;
      {compose_step, term_column, hinv_select, pose_select, increment_select} <= operand_select(step_next);
    end
  end

  a_operand_select: assert property (@(posedge clk) disable iff (!rst_n)
    {compose_step, term_column, hinv_select, pose_select, increment_select} == operand_select(step));

  logic signed [31:0] increment [6];
  logic signed [40:0] lane_total;
  logic signed [40:0] x_next;
  logic signed [31:0] y_next;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total = lane_total + 41'($signed(lane_sums[lane][term_column]));
    end

    if (!compose_step) begin
      x_next = lane_total;
      y_next = $signed(hinv[level][hinv_select]);
    end else begin
      x_next = 41'(increment[increment_select]);
      y_next = $signed(pose[pose_select]);
    end
  end

  // MULTIPLIER
  logic signed [40:0] x;
  logic signed [31:0] y;
  logic signed [72:0] product;

  always_ff @(posedge clk) begin
    x <= x_next;
    y <= y_next;
  end

  vtt_update_multiplier u_multiplier (
    .clk     (clk),
    .x       (x),
    .y       (y),
    .product (product)
  );

  // ACCUMULATOR
  logic [5:0]         product_step;
  logic               group_first;
  logic signed [75:0] sum;

  always_comb begin
    product_step = step - 6'(ACCUMULATE_DELAY);
    if (product_step < 6'(HESSIAN_PRODUCTS)) begin
      group_first = int'(product_step) % 6 == 0;
    end else begin
      group_first = !product_step[0];
    end
  end

  logic               accumulate_clk;

  vtt_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    sum <= group_first ? 76'(product) : sum + 76'(product);
  end

  // SHIFT, SATURATE AND SUBTRACT
  logic               row_capture;
  logic               pair_capture;
  logic [5:0]         row_step;
  logic [3:0]         pair_step;
  logic [2:0]         capture_row;
  logic [2:0]         capture_pair;
  logic signed [57:0] row_shifted;
  logic signed [36:0] pair_difference;
  logic signed [31:0] capture_value;
  logic [2:0]         capture_index;

  always_comb begin
    row_step = step - 6'(ROW_CAPTURE);
    pair_step = 4'(step - 6'(PAIR_CAPTURE));
    capture_row = 3'(int'(row_step) / 6);
    capture_pair = pair_step[3:1];
    row_capture = active && step >= 6'(ROW_CAPTURE) && step < 6'(PAIR_CAPTURE) && int'(row_step) % 6 == 0;
    pair_capture = active && step >= 6'(PAIR_CAPTURE) && !pair_step[0];

    if (capture_row < 3'd4) begin
      row_shifted = sum[75:18];
    end else begin
      case (level)
        2'd0: row_shifted = 58'($signed(sum[75:23]));
        2'd1: row_shifted = 58'($signed(sum[75:22]));
        default: row_shifted = 58'($signed(sum[75:21]));
      endcase
    end

    // The pair's sum of two 64-bit products fits in 65 bits of the accumulator
    pair_difference = 37'($signed(pose[capture_pair])) - 37'($signed(sum[64:29]));

    if (pair_capture) begin
      capture_value = saturate(58'(pair_difference));
      capture_index = capture_pair;
    end else begin
      capture_value = saturate(row_shifted);
      capture_index = capture_row;
    end
  end

  // The increment registers take the new pose once their last product is issued.
  // One gate serves all six words, since a gate for each word would give the array six
  // write clocks, which Yosys's memory mapping leaves unmapped.
  logic increment_write;
  logic increment_clk;

  assign increment_write = row_capture || pair_capture;

  vtt_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (increment_write),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment[capture_index] <= capture_value;
  end

  // CONVERGENCE
  logic        test;
  logic [2:0]  test_row;
  logic [5:0]  test_step;
  logic [32:0] magnitude;
  logic [31:0] threshold;
  logic        all_below;

  always_comb begin
    test_step = step - 6'(ROW_CAPTURE + 1);
    test_row = 3'(int'(test_step) / 6);
    test = active && step > 6'(ROW_CAPTURE) && step <= 6'(PAIR_CAPTURE - 1) && int'(test_step) % 6 == 0;
    magnitude = increment[test_row][31] ? -33'($signed(increment[test_row])) : 33'($signed(increment[test_row]));
    threshold = test_row < 3'd4 ? thresh_a : thresh_t;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      all_below <= 1'b0;
    end else if (test) begin
      all_below <= (test_row == 3'd0 || all_below) && magnitude < {1'b0, threshold};
    end
  end

  // POSE
  logic signed [32:0] moved_tx;
  logic signed [32:0] moved_ty;

  assign moved_tx = 33'($signed(predicted[4])) + 33'($signed({peak_dx, 26'd0}));
  assign moved_ty = 33'($signed(predicted[5])) + 33'($signed({peak_dy, 26'd0}));

  logic pose_write;
  logic pose_clk;

  assign pose_write = pose_load || (active && step == 6'(LAST_STEP));

  vtt_clock_gate u_pose_gate (
    .clk         (clk),
    .enable      (pose_write),
    .test_enable (scan_en),
    .gated_clk   (pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    if (pose_load) begin
      pose[3:0] <= predicted[3:0];
      pose[4] <= peak_valid ? saturate(58'(moved_tx)) : predicted[4];
      pose[5] <= peak_valid ? saturate(58'(moved_ty)) : predicted[5];
    end else begin
      for (int i = 0; i < 5; i++) begin
        pose[i] <= increment[i];
      end
      pose[5] <= capture_value;
    end
  end

  // DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      converged <= 1'b0;
    end else begin
      done <= active && step == 6'(LAST_STEP);
      if (active && step == 6'(LAST_STEP)) begin
        converged <= all_below;
      end
    end
  end

  // ASSERTIONS
  start_while_active: assert property (@(posedge clk) !(start && active));
  pose_load_while_active: assert property (@(posedge clk) !(pose_load && active));

endmodule
