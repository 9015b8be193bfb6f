module ncc_read_check
  import vtt_pkg::*;
#(
  parameter int READ_LATENCY = 2
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  tpl_write,
  input logic [4:0]            tpl_index,
  input logic [15:0]           tpl_pixels,
  input logic                  start,
  input logic [5:0][31:0]      pose,
  input logic [3:0][63:0]      bank_word
);

  logic [3:0]       bank_read;
  logic [3:0][8:0]  bank_read_addr;
  logic [3:0][63:0] bank_read_data;
  logic             done;
  logic             peak_valid;
  logic [4:0]       peak_dx;
  logic [4:0]       peak_dy;
  logic [31:0]      peak_num;
  logic [31:0]      peak_var;

  vtt_ncc u_ncc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tpl_write      (tpl_write),
    .tpl_index      (tpl_index),
    .tpl_pixels     (tpl_pixels),
    .start          (start),
    .pose           (pose),
    .bank_read      (bank_read),
    .bank_read_addr (bank_read_addr),
    .bank_read_data (bank_read_data),
    .done           (done),
    .peak_valid     (peak_valid),
    .peak_dx        (peak_dx),
    .peak_dy        (peak_dy),
    .peak_num       (peak_num),
    .peak_var       (peak_var)
  );

  // BANK 0 WORD
  // A word of bank 0 reaches the search two cycles after the search asks for it: the SRAM
  // reads in the cycle after the request and the lane captures A_DOUT one cycle later. In
  // every other cycle the word is x, which covers whatever the mutant's idle reads return.
  logic [1:0]  read_delay;
  logic        read_arrives;
  logic [63:0] idle_word;

  always_ff @(posedge clk) begin
    read_delay <= {read_delay[0], bank_read[0]};
  end

  // The proof script replaces this driver with x once the design's own x are set to 0
  assign idle_word = ~bank_word[0];

  assign read_arrives = read_delay[READ_LATENCY-1];
  assign bank_read_data[0] = read_arrives ? bank_word[0] : idle_word;
  assign bank_read_data[3:1] = bank_word[3:1];

  // INTERFACE RULES
  always_comb begin
    m_ncc_start: assume (!rst_n || !start || !u_ncc.running);
  end

  // KNOWN VALUES
  // Written without an x literal, because the proof script sets those to 0
  function automatic bit known(logic [255:0] value);
    return (^value) === 1'b0 || (^value) === 1'b1;
  endfunction

  // PASS BOOKKEEPING
  // The search stops only once its read pipeline is empty, so the gated meta stages never fall
  // behind meta_valid. These invariants of the search control show it by induction.
  localparam int PASSES_PER_ROW = 5;
  localparam int PASSES = PASSES_PER_ROW * (2 * NCC_RANGE + 1);

  logic [6:0] passes_started;
  logic [3:0] last_point;
  logic [3:0] younger_valid;

  assign passes_started = u_ncc.all_sent ? 7'(PASSES)
                        : 7'((int'(u_ncc.read_dy) + NCC_RANGE) * PASSES_PER_ROW + int'(u_ncc.read_pass) + int'(u_ncc.point != '0));

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      last_point[stage] = u_ncc.meta_valid[stage] && (u_ncc.meta[stage].point == 6'd63);
    end
    last_point[3] = u_ncc.pixel_valid && u_ncc.pixel_last;
    younger_valid[0] = 1'b0;
    younger_valid[1] = u_ncc.meta_valid[0];
    younger_valid[2] = |u_ncc.meta_valid[1:0];
    younger_valid[3] = |u_ncc.meta_valid;
  end

  // A pass ends at most one point before the next pass may start
  function automatic bit last_point_ok(int stage);
    return !last_point[stage]
           || (u_ncc.point <= 6'(stage)
               && ((u_ncc.in_flight == 2'd2 && !u_ncc.complete)
                   || (u_ncc.point == '0 && !younger_valid[stage] && (u_ncc.in_flight == 2'd2 || !u_ncc.complete))));
  endfunction

  always_comb begin
    a_book_idle: assert (!rst_n || u_ncc.running
                         || (u_ncc.meta_valid == '0 && !u_ncc.pixel_valid && !u_ncc.complete && !u_ncc.hold_full
                             && !u_ncc.u_picker.running && u_ncc.in_flight == '0));
    a_book_count: assert (!rst_n || !u_ncc.running
                          || (passes_started == 7'(u_ncc.in_flight) + u_ncc.released + 7'(u_ncc.hold_full)));
    a_book_range: assert (!rst_n || !u_ncc.running
                          || (int'(u_ncc.read_dy) >= -NCC_RANGE && int'(u_ncc.read_dy) <= NCC_RANGE
                              && int'(u_ncc.read_pass) < PASSES_PER_ROW
                              && u_ncc.in_flight <= 2'd2 && (!u_ncc.all_sent || u_ncc.point == '0)));
    a_book_point: assert (!rst_n || u_ncc.point == '0 || u_ncc.in_flight != '0);
    a_book_empty: assert (!rst_n || u_ncc.in_flight != '0
                          || (u_ncc.meta_valid == '0 && !u_ncc.pixel_valid && !u_ncc.complete));
    a_book_picker: assert (!rst_n || !u_ncc.u_picker.running || u_ncc.hold_full);
    a_book_complete: assert (!rst_n || !u_ncc.complete || u_ncc.in_flight == 2'd2
                             || (u_ncc.point == '0 && u_ncc.meta_valid == '0 && !u_ncc.pixel_valid));
    a_book_last0: assert (!rst_n || last_point_ok(0));
    a_book_last1: assert (!rst_n || last_point_ok(1));
    a_book_last2: assert (!rst_n || last_point_ok(2));
    a_book_last3: assert (!rst_n || last_point_ok(3));
  end

  // X IN THE DATAPATH
  // A column may carry x only while it lies outside the level, and the picker reads only
  // columns inside it. These invariants show it by induction.
  function automatic bit bank0_byte(int stage, int column);
    return !u_ncc.meta[stage].row_odd && ((int'(u_ncc.meta[stage].offset) + column < 8) != u_ncc.meta[stage].word_odd);
  endfunction

  function automatic bit meta_ok(int stage, bit arrived);
    for (int column = 0; column < 4; column++) begin
      if (u_ncc.meta_valid[stage] && u_ncc.meta[stage].in_level[column] && bank0_byte(stage, column)
          && !arrived) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit columns_ok();
    for (int column = 0; column < 4; column++) begin
      if (u_ncc.pixel_valid && u_ncc.pixel_inside[column] && !known(u_ncc.pixel[column])) begin
        return 1'b0;
      end
      if (u_ncc.all_in[column] && !known({u_ncc.sum_i[column], u_ncc.sum_ii[column], u_ncc.sum_it[column]})) begin
        return 1'b0;
      end
      if (u_ncc.hold_eligible[column]
          && !known({u_ncc.hold_si[column], u_ncc.hold_sii[column], u_ncc.hold_sit[column]})) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always_comb begin
    a_x_meta0: assert (meta_ok(0, bank_read[0]));
    a_x_meta1: assert (meta_ok(1, read_delay[0]));
    a_x_meta2: assert (meta_ok(2, read_delay[1]));
    a_x_columns: assert (columns_ok());
    a_x_picker: assert (!u_ncc.u_picker.running || u_ncc.hold_eligible[u_ncc.u_picker.column]);
    a_x_product: assert (known({u_ncc.u_picker.product, u_ncc.u_picker.num_negative, u_ncc.u_picker.num_magnitude,
                                u_ncc.u_picker.variance, u_ncc.u_picker.square})
                         && known({u_ncc.u_picker.right_side, u_ncc.u_picker.best_square}));
  end

  // OUTPUTS
  always_comb begin
    a_ncc: assert (known({done, bank_read, bank_read_addr, peak_valid, peak_dx, peak_dy, peak_num, peak_var}));
  end

endmodule
