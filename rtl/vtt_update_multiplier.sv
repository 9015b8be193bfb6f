// Signed 41 x 32 multiplier in three pipeline stages, one product a cycle.
module vtt_update_multiplier (
  input  logic               clk,
  input  logic signed [40:0] x,
  input  logic signed [31:0] y,
  output logic signed [72:0] product
);

  // Each stage adds the rows of one slice of y (11, 11 and 10 bits) to the
  // running sum, whose low bits are then final and only travel along.

  // STAGE 1: BITS 10 TO 0 OF Y
  logic signed [51:0] low_sum;
  logic signed [40:0] x_middle;
  logic [20:0]        y_middle;

  always_ff @(posedge clk) begin
    low_sum <= x * $signed({1'b0, y[10:0]});
    x_middle <= x;
    y_middle <= y[31:11];
  end

  // STAGE 2: BITS 21 TO 11
  logic signed [52:0] middle_sum;
  logic [10:0]        low_bits;
  logic signed [40:0] x_high;
  logic signed [9:0]  y_high;

  always_ff @(posedge clk) begin
    middle_sum <= x_middle * $signed({1'b0, y_middle[10:0]}) + 53'(low_sum >>> 11);
    low_bits <= low_sum[10:0];
    x_high <= x_middle;
    y_high <= $signed(y_middle[20:11]);
  end

  // STAGE 3: BITS 31 TO 22, WITH THE SIGN
  logic signed [50:0] high_sum;

  assign high_sum = x_high * y_high + 51'(middle_sum >>> 11);

  always_ff @(posedge clk) begin
    product <= {high_sum, middle_sum[10:0], low_bits};
  end

endmodule
