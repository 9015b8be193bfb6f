// Sample arithmetic of an LK lane: byte select, bilinear, error and steepest-descent sums.
module vtt_lk_sample
  import vtt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             start,
  input  logic [1:0]       level,
  input  logic [3:0][63:0] words,        // capture flops, with select and fx, fy
  input  logic [4:0]       select,
  input  logic [7:0]       fx,
  input  logic [7:0]       fy,
  input  logic [63:0]      entries,      // in step with the B1 registers
  input  logic             entry_odd,
  input  logic             step_e,       // in step with the E registers
  input  logic             add_e,
  input  logic             add_p,        // in step with the P registers
  output logic [5:0][39:0] sums
);

  localparam int FIRST_V_L0 = lane_first_row(LANE, 0) - TPL_SIZE / 2;
  localparam int FIRST_V_L1 = lane_first_row(LANE, 1) - TPL_SIZE / 4;
  localparam int FIRST_V_L2 = lane_first_row(LANE, 2) - TPL_SIZE / 8;

  // BYTE SELECT
  // Pixels xi and xi + 1 are bytes wa[0]*8 + xi[2:0] and the next one, modulo 16, of the two
  // words of a row parity.
  logic [127:0] even_rows;
  logic [127:0] odd_rows;
  logic [3:0]   first_byte;
  logic [3:0]   second_byte;
  logic [7:0]   even_first;
  logic [7:0]   even_second;
  logic [7:0]   odd_first;
  logic [7:0]   odd_second;
  logic [7:0]   p00;
  logic [7:0]   p01;
  logic [7:0]   p10;
  logic [7:0]   p11;

  assign even_rows = {words[1], words[0]};
  assign odd_rows = {words[3], words[2]};
  assign first_byte = select[3:0];
  assign second_byte = select[3:0] + 4'd1;
  assign even_first = even_rows[8*first_byte +: 8];
  assign even_second = even_rows[8*second_byte +: 8];
  assign odd_first = odd_rows[8*first_byte +: 8];
  assign odd_second = odd_rows[8*second_byte +: 8];
  assign p00 = select[4] ? odd_first : even_first;
  assign p01 = select[4] ? odd_second : even_second;
  assign p10 = select[4] ? even_first : odd_first;
  assign p11 = select[4] ? even_second : odd_second;

  // B0
  // The bilinear sums are regrouped as top = 256*p00 + fx*(p01 - p00) and
  // bottom - top = 256*(p10 - p00) + fx*(p11 - p10 - p01 + p00), which gives the same integers.
  logic [7:0]        b0_p00;
  logic signed [8:0] b0_dx;
  logic signed [8:0] b0_dy;
  logic signed [9:0] b0_dxy;
  logic [7:0]        b0_fx;
  logic [7:0]        b0_fy;

  always_ff @(posedge clk) begin
    b0_p00 <= p00;
    b0_dx <= $signed({1'b0, p01}) - $signed({1'b0, p00});
    b0_dy <= $signed({1'b0, p10}) - $signed({1'b0, p00});
    b0_dxy <= $signed({2'b00, p11}) - $signed({2'b00, p10}) - $signed({2'b00, p01}) + $signed({2'b00, p00});
    b0_fx <= fx;
    b0_fy <= fy;
  end

  // B1
  logic [15:0]        top_next;
  logic signed [17:0] vertical_next;
  logic [15:0]        b1_top;
  logic signed [17:0] b1_vertical;
  logic [7:0]         b1_fy;

  assign top_next = 16'($signed({2'b00, b0_p00, 8'd0}) + b0_dx * $signed({1'b0, b0_fx}));
  assign vertical_next = (18'(b0_dy) <<< 8) + b0_dxy * $signed({1'b0, b0_fx});

  always_ff @(posedge clk) begin
    b1_top <= top_next;
    b1_vertical <= vertical_next;
    b1_fy <= b0_fy;
  end

  // B2
  // e = ((S + 2048) >> 12) - 16*T is taken as one sum, because 16*T << 12 drops no bits.
  logic [31:0]        entry;
  logic [7:0]         pixel;
  logic signed [25:0] error_sum;
  logic signed [12:0] b2_error;
  logic signed [11:0] b2_gx;
  logic signed [11:0] b2_gy;

  assign entry = entry_odd ? entries[63:32] : entries[31:0];
  assign pixel = entry[7:0];
  assign error_sum = $signed({2'b00, b1_top, 8'd0}) + b1_vertical * $signed({1'b0, b1_fy})
                   + 26'sd2048 - $signed({2'b00, pixel, 16'd0});

  always_ff @(posedge clk) begin
    b2_error <= 13'(error_sum >>> 12);
    b2_gx <= $signed(entry[19:8]);
    b2_gy <= $signed(entry[31:20]);
  end

  // E
  logic signed [24:0] ex;
  logic signed [24:0] ey;

  always_ff @(posedge clk) begin
    ex <= b2_gx * b2_error;
    ey <= b2_gy * b2_error;
  end

  // TEMPLATE COORDINATES
  logic [1:0]        lvl;
  logic signed [4:0] u;
  logic signed [4:0] v;
  logic signed [4:0] first_u;

  always_comb begin
    case (level)
      2'd1: first_u = -5'sd8;
      2'd2: first_u = -5'sd4;
      default: first_u = -5'sd16;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lvl <= level;
      u <= first_u;
      case (level)
        2'd1: v <= 5'(FIRST_V_L1);
        2'd2: v <= 5'(FIRST_V_L2);
        default: v <= 5'(FIRST_V_L0);
      endcase
    end else if (step_e) begin
      if (u == 5'((TPL_SIZE / 2 >> lvl) - 1)) begin
        u <= 5'(-(TPL_SIZE / 2 >> lvl));
        v <= v + 5'sd1;
      end else begin
        u <= u + 5'sd1;
      end
    end
  end

  // P
  logic signed [29:0] p_exu;
  logic signed [29:0] p_exv;
  logic signed [29:0] p_eyu;
  logic signed [29:0] p_eyv;

  always_ff @(posedge clk) begin
    p_exu <= ex * u;
    p_exv <= ex * v;
    p_eyu <= ey * u;
    p_eyv <= ey * v;
  end

  // S
  // s4 and s5 take ex and ey one cycle before the products reach s0 to s3
  logic signed [39:0] s0;
  logic signed [39:0] s1;
  logic signed [39:0] s2;
  logic signed [39:0] s3;
  logic signed [39:0] s4;
  logic signed [39:0] s5;

  always_ff @(posedge clk) begin
    if (start) begin
      s0 <= '0;
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
      s5 <= '0;
    end else begin
      if (add_p) begin
        s0 <= s0 + 40'(p_exu);
        s1 <= s1 + 40'(p_exv);
        s2 <= s2 + 40'(p_eyu);
        s3 <= s3 + 40'(p_eyv);
      end
      if (add_e) begin
        s4 <= s4 + 40'(ex);
        s5 <= s5 + 40'(ey);
      end
    end
  end

  assign sums = {s5, s4, s3, s2, s1, s0};

endmodule
