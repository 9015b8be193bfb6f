// NCC peak picker: numerator, variance and ordered compare on one sequential multiplier.
module vtt_ncc_picker
  import vtt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   searching,

  input  logic                   clear,
  input  logic [13:0]            template_sum,

  input  logic                   hold_full,
  input  logic [3:0]             hold_eligible,
  input  logic [3:0][13:0]       hold_si,
  input  logic [3:0][21:0]       hold_sii,
  input  logic [3:0][21:0]       hold_sit,
  input  logic [2:0]             hold_pass,
  input  logic signed [4:0]      hold_dy,
  output logic                   release_hold,

  output logic                   peak_valid,
  output logic signed [4:0]      peak_dx,
  output logic signed [4:0]      peak_dy,
  output logic signed [26:0]     peak_num,
  output logic [25:0]            peak_var
);

  // SEQUENCE
  // Each candidate takes 17 steps: SI*ST (2), SI*SI (2), |num|^2 (4), sq_best*var (4),
  // sq*var_best (4) and the decision.
  localparam logic [4:0] STEP_DECIDE = 5'd16;

  logic       running;
  logic [1:0] column;
  logic [4:0] step;
  logic [3:0] later;
  logic [3:0] first_pick;
  logic [3:0] next_pick;
  logic [1:0] first_column;
  logic [1:0] next_column;
  logic       deciding;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      later[c] = (c > int'(column));
    end
  end

  assign first_pick = hold_eligible;
  assign next_pick = hold_eligible & later;

  always_comb begin
    first_column = 2'd0;
    next_column = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (first_pick[c]) begin
        first_column = 2'(c);
      end
      if (next_pick[c]) begin
        next_column = 2'(c);
      end
    end
  end

  assign deciding = running && (step == STEP_DECIDE);
  assign release_hold = (!running && hold_full && (first_pick == '0))
                     || (deciding && (next_pick == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      column <= '0;
      step <= '0;
    end else if (clear) begin
      running <= 1'b0;
      step <= '0;
    end else if (!running) begin
      if (hold_full && (first_pick != '0)) begin
        running <= 1'b1;
        column <= first_column;
        step <= '0;
      end
    end else if (deciding) begin
      if (next_pick != '0) begin
        column <= next_column;
        step <= '0;
      end else begin
        running <= 1'b0;
      end
    end else begin
      step <= step + 5'd1;
    end
  end

  // SEQUENTIAL MULTIPLIER
  // P holds the partial product above the multiplier bits not yet used;
  // each step adds multiplicand * P[7:0] and shifts right by eight.
  logic [51:0] multiplicand;
  logic [31:0] multiplier;
  logic        load;
  logic [83:0] product;
  logic [83:0] product_source;
  logic [59:0] partial;

  logic [51:0] square;          // |num|^2 of the candidate
  logic [77:0] right_side;      // sq_best * var of the candidate
  logic        num_negative;
  logic [25:0] num_magnitude;
  logic [25:0] variance;
  logic [51:0] best_square;
  logic        replace;

  assign load = (step == 5'd0) || (step == 5'd2) || (step == 5'd4) || (step == 5'd8) || (step == 5'd12);

  always_comb begin
    if (step < 5'd2) begin
      multiplicand = 52'(template_sum);
    end else if (step < 5'd4) begin
      multiplicand = 52'(hold_si[column]);
    end else if (step < 5'd8) begin
      multiplicand = 52'(num_magnitude);
    end else if (step < 5'd12) begin
      multiplicand = best_square;
    end else begin
      multiplicand = square;
    end
  end

  always_comb begin
    case (step)
      5'd0, 5'd2: multiplier = 32'(hold_si[column]);
      5'd4: multiplier = 32'(num_magnitude);
      5'd8: multiplier = 32'(variance);
      default: multiplier = 32'(peak_var);
    endcase
  end

  assign product_source = load ? {52'd0, multiplier} : product;
  assign partial = {8'd0, product_source[83:32]} + multiplicand * product_source[7:0];

  // DIFFERENCES
  logic signed [28:0] num_full;
  logic signed [28:0] var_full;

  assign num_full = $signed({1'b0, hold_sit[column], 6'd0}) - $signed({1'b0, product[43:16]});
  assign var_full = $signed({1'b0, hold_sii[column], 6'd0}) - $signed({1'b0, product[43:16]});

  // STEP GATES
  logic multiply;
  logic num_load;
  logic variance_load;
  logic square_load;
  logic right_side_load;
  logic best_load;
  logic multiply_clk;
  logic num_clk;
  logic variance_clk;
  logic square_clk;
  logic right_side_clk;
  logic best_clk;

  assign multiply = searching && running && !deciding;
  assign num_load = searching && running && (step == 5'd2);
  assign variance_load = searching && running && (step == 5'd4);
  assign square_load = searching && running && (step == 5'd8);
  assign right_side_load = searching && running && (step == 5'd12);
  assign best_load = searching && deciding;

  vtt_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  vtt_clock_gate u_num_gate (
    .clk         (clk),
    .enable      (num_load),
    .test_enable (scan_en),
    .gated_clk   (num_clk)
  );

  vtt_clock_gate u_variance_gate (
    .clk         (clk),
    .enable      (variance_load),
    .test_enable (scan_en),
    .gated_clk   (variance_clk)
  );

  vtt_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_load),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  vtt_clock_gate u_right_side_gate (
    .clk         (clk),
    .enable      (right_side_load),
    .test_enable (scan_en),
    .gated_clk   (right_side_clk)
  );

  vtt_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge multiply_clk) begin
    product <= {partial, product_source[31:8]};
  end

  always_ff @(posedge num_clk) begin
    num_negative <= num_full[28];
    num_magnitude <= 26'(num_full[28] ? -num_full : num_full);
  end

  always_ff @(posedge variance_clk) begin
    variance <= 26'(var_full);
  end

  always_ff @(posedge square_clk) begin
    square <= product[51:0];
  end

  always_ff @(posedge right_side_clk) begin
    right_side <= product[77:0];
  end

  // The compare behind replace is too deep for a gate enable, so replace stays a load condition
  always_ff @(posedge best_clk) begin
    if (replace) begin
      best_square <= square;
    end
  end

  // DECISION
  logic        candidate_valid;
  logic        candidate_zero;
  logic        best_zero;
  logic        better;
  logic [77:0] left_side;

  assign left_side = product[77:0];
  assign candidate_valid = (variance != '0);
  assign candidate_zero = (num_magnitude == '0);
  assign best_zero = (peak_num == '0);

  // Signs decide first; equal signs compare the squared magnitudes weighted by the other variance
  always_comb begin
    if (candidate_zero) begin
      better = !best_zero && peak_num[26];
    end else if (!num_negative) begin
      better = best_zero || peak_num[26] || (left_side > right_side);
    end else begin
      better = !best_zero && peak_num[26] && (left_side < right_side);
    end
  end

  assign replace = candidate_valid && (!peak_valid || better);

  logic peak_update;
  logic peak_clk;

  assign peak_update = clear || deciding;

  vtt_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_update),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_dx <= '0;
      peak_dy <= '0;
      peak_num <= '0;
      peak_var <= '0;
    end else if (clear) begin
      peak_valid <= 1'b0;
      peak_dx <= '0;
      peak_dy <= '0;
      peak_num <= '0;
      peak_var <= '0;
    end else if (deciding && replace) begin
      peak_valid <= 1'b1;
      peak_dx <= 5'(-NCC_RANGE) + 5'({hold_pass, 2'b00}) + 5'(column);
      peak_dy <= hold_dy;
      peak_num <= num_negative ? -$signed({1'b0, num_magnitude}) : $signed({1'b0, num_magnitude});
      peak_var <= variance;
    end
  end

  // CHECKS
  // Both fit 26 bits by the Cauchy-Schwarz bound on 64 pixels of 8 bits
  assert property (@(posedge clk)
    !(running && (step == 5'd2)) || ((num_full < 29'sd67108864) && (num_full > -29'sd67108864)));
  assert property (@(posedge clk)
    !(running && (step == 5'd4)) || ((var_full >= 0) && (var_full < 29'sd67108864)));

endmodule
