// NCC search at level 2: four correlator columns, one template point a cycle.
module vtt_ncc
  import vtt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tpl_write,
  input  logic [4:0]            tpl_index,
  input  logic [15:0]           tpl_pixels,

  input  logic                  start,
  input  logic [5:0][31:0]      pose,

  output logic [3:0]            bank_read,
  output logic [3:0][8:0]       bank_read_addr,
  input  logic [3:0][63:0]      bank_read_data,

  output logic                  done,
  output logic                  peak_valid,
  output logic signed [4:0]     peak_dx,
  output logic signed [4:0]     peak_dy,
  output logic [31:0]           peak_num,
  output logic [31:0]           peak_var
);

  localparam int LEVEL2_SIZE = WIN_SIZE >> 2;
  localparam int PASSES_PER_ROW = 5;

  // TEMPLATE STORE
  logic [63:0][7:0] template;
  logic [13:0]      template_sum;
  logic             template_sum_clk;

  // One gate for each beat of two pixels
  for (genvar beat = 0; beat < 32; beat++) begin : g_template
    logic beat_write;
    logic beat_clk;

    assign beat_write = tpl_write && (tpl_index == 5'(beat));

    vtt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (beat_write),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      template[2*beat] <= tpl_pixels[7:0];
      template[2*beat+1] <= tpl_pixels[15:8];
    end
  end

  vtt_clock_gate u_template_sum_gate (
    .clk         (clk),
    .enable      (tpl_write),
    .test_enable (scan_en),
    .gated_clk   (template_sum_clk)
  );

  always_ff @(posedge template_sum_clk) begin
    template_sum <= ((tpl_index == '0) ? 14'd0 : template_sum) + 14'(tpl_pixels[7:0]) + 14'(tpl_pixels[15:8]);
  end

  // CLOCK GATE
  logic running;
  logic gated_clk;

  vtt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEARCH CONTROL
  logic [1:0]        init;          // two cycles to form the first position
  logic [5:0]        point;
  logic signed [4:0] read_dy;
  logic [2:0]        read_pass;
  logic              all_sent;
  logic [1:0]        in_flight;
  logic              pass_ok;
  logic              send;
  logic              copy;
  logic              hold_full;
  logic              release_hold;
  logic [6:0]        released;
  logic              last_pass;

  // A pass starts only if the sums of the pass before it will find the hold free,
  // because its own first point overwrites them a few cycles later
  assign pass_ok = (in_flight == 2'd0) || ((in_flight == 2'd1) && !hold_full);
  assign send = running && (init == '0) && !all_sent && ((point != '0) || pass_ok);
  assign last_pass = (read_dy == 5'(NCC_RANGE)) && (read_pass == 3'(PASSES_PER_ROW - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      init <= '0;
      point <= '0;
      read_dy <= '0;
      read_pass <= '0;
      all_sent <= 1'b0;
      in_flight <= '0;
      released <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        init <= 2'b01;
        point <= '0;
        read_dy <= 5'(-NCC_RANGE);
        read_pass <= '0;
        all_sent <= 1'b0;
        in_flight <= '0;
        released <= '0;
      end else begin
        init <= {init[0], 1'b0};
        if (send) begin
          point <= point + 6'd1;
          if (point == 6'd63) begin
            if (last_pass) begin
              all_sent <= 1'b1;
            end else if (read_pass == 3'(PASSES_PER_ROW - 1)) begin
              read_pass <= '0;
              read_dy <= read_dy + 5'sd1;
            end else begin
              read_pass <= read_pass + 3'd1;
            end
          end
        end
        in_flight <= in_flight + 2'((send && (point == '0))) - 2'(copy);
        if (release_hold) begin
          released <= released + 7'd1;
          if (released == 7'(PASSES_PER_ROW * (2 * NCC_RANGE + 1) - 1)) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // POSITIONS
  // X = a*u + b*v + 8*tx fits 37 bits for any pose (|X| <= 2^35).
  logic signed [36:2] start_x;     // 8*tx - 4*a - 4*b has no low bits
  logic signed [36:2] start_y;
  logic signed [36:0] row_x;
  logic signed [36:0] row_y;
  logic signed [36:0] pos_x;
  logic signed [36:0] pos_y;
  logic signed [36:0] first_x;
  logic signed [36:0] first_y;
  logic signed [36:0] step_ax;
  logic signed [36:0] step_bx;
  logic signed [36:0] step_cy;
  logic signed [36:0] step_dy;

  assign step_ax = 37'(signed'(pose[0]));
  assign step_bx = 37'(signed'(pose[1]));
  assign step_cy = 37'(signed'(pose[2]));
  assign step_dy = 37'(signed'(pose[3]));
  assign first_x = {start_x, 2'b00} - (step_bx <<< 2);
  assign first_y = {start_y, 2'b00} - (step_dy <<< 2);

  // POSITION GATES
  logic first_load;                 // first position formed
  logic start_load;
  logic row_load;
  logic position_load;
  logic start_clk;
  logic row_clk;
  logic position_clk;

  assign first_load = running && (init == 2'b10);
  assign start_load = running && (init != '0);
  assign row_load = first_load || (send && (point[2:0] == 3'd7));
  assign position_load = first_load || send;

  vtt_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  vtt_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  vtt_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge start_clk) begin
    if (init[0]) begin
      start_x <= 35'(37'(signed'(pose[4])) <<< 1) - 35'(step_ax);
      start_y <= 35'(37'(signed'(pose[5])) <<< 1) - 35'(step_cy);
    end else begin
      start_x <= first_x[36:2];
      start_y <= first_y[36:2];
    end
  end

  always_ff @(posedge row_clk) begin
    if (init[1]) begin
      row_x <= first_x;
      row_y <= first_y;
    end else if (point == 6'd63) begin
      row_x <= {start_x, 2'b00};
      row_y <= {start_y, 2'b00};
    end else begin
      row_x <= row_x + step_bx;
      row_y <= row_y + step_dy;
    end
  end

  always_ff @(posedge position_clk) begin
    if (init[1]) begin
      pos_x <= first_x;
      pos_y <= first_y;
    end else if (point == 6'd63) begin
      pos_x <= {start_x, 2'b00};
      pos_y <= {start_y, 2'b00};
    end else if (point[2:0] == 3'd7) begin
      pos_x <= row_x + step_bx;
      pos_y <= row_y + step_dy;
    end else begin
      pos_x <= pos_x + step_ax;
      pos_y <= pos_y + step_cy;
    end
  end

  // READ REQUESTS
  logic signed [8:0] near_x;
  logic signed [8:0] near_y;
  logic signed [8:0] left_x;
  logic signed [8:0] row;
  logic signed [8:0] read_dx;
  logic              row_inside;
  logic [3:0]        column_inside;
  logic signed [5:0] word;
  logic [2:0]        offset;
  logic              low_read;
  logic              high_read;
  logic              even_read;
  logic              odd_read;
  logic [8:0]        row_addr;

  assign read_dx = 9'(-NCC_RANGE) + 9'({read_pass, 2'b00});
  assign near_x = 9'(($signed(pos_x[36:28]) + 9'sd1) >>> 1);
  assign near_y = 9'(($signed(pos_y[36:28]) + 9'sd1) >>> 1);
  assign left_x = near_x + read_dx;
  assign row = near_y + 9'(read_dy);
  assign row_inside = (row >= 0) && (row < 9'(LEVEL2_SIZE));

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_inside[c] = row_inside && (left_x >= 9'(-c)) && (left_x < 9'(LEVEL2_SIZE - c));
    end
  end

  // The pair of words holding the four pixels; the second is read only when needed and inside
  assign word = 6'(left_x >>> 3);
  assign offset = left_x[2:0];
  assign low_read = row_inside && (word >= 0) && (word <= 6'sd2);
  assign high_read = row_inside && (offset >= 3'd5) && (word >= -6'sd1) && (word <= 6'sd1);
  assign even_read = word[0] ? high_read : low_read;
  assign odd_read = word[0] ? low_read : high_read;
  assign row_addr = 9'(WIN_BASE_L2) + {3'b000, row[4:1], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= '0;
      if (send) begin
        bank_read[{row[0], 1'b0}] <= even_read;
        bank_read[{row[0], 1'b1}] <= odd_read;
      end
    end
  end

  // Level 2 lies in one page of 32 words, so only the low address bits are registered.
  // Odd-word banks hold only word 1 of a row, always at an even address.
  localparam logic [3:0] LEVEL2_PAGE = 4'(WIN_BASE_L2 >> 5);

  logic [1:0][4:0] even_addr;
  logic [1:0][3:0] odd_addr;

  for (genvar parity = 0; parity < 2; parity++) begin : g_address
    logic address_write;
    logic address_clk;

    assign address_write = send && (row[0] == 1'(parity));

    vtt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (address_write),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      even_addr[parity] <= 5'(row_addr + 9'(word[0] ? !word[1] : word[1]));
      odd_addr[parity] <= row_addr[4:1];
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      bank_read_addr[2*parity] = {LEVEL2_PAGE, even_addr[parity]};
      bank_read_addr[2*parity+1] = {LEVEL2_PAGE, odd_addr[parity], 1'b0};
    end
  end

  // READ PIPELINE
  typedef struct packed {
    logic       row_odd;
    logic       word_odd;
    logic [2:0] offset;
    logic [3:0] in_level;
    logic [5:0] point;
  } read_meta_t;

  logic [2:0]             meta_valid;
  read_meta_t [2:0]       meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[1:0], send};
    end
  end

  always_ff @(posedge gated_clk) begin
    meta[0] <= '{row_odd: row[0], word_odd: word[0], offset: offset, in_level: column_inside, point: point};
    meta[1] <= meta[0];
    meta[2] <= meta[1];
  end

  // BYTE SELECT
  logic [63:0]      even_data;
  logic [63:0]      odd_data;
  logic [127:0]     pair;
  logic [3:0][7:0]  pixel;
  logic             pixel_valid;
  logic [7:0]       pixel_template;
  logic [3:0]       pixel_inside;
  logic             pixel_first;
  logic             pixel_last;

  assign even_data = bank_read_data[{meta[2].row_odd, 1'b0}];
  assign odd_data = bank_read_data[{meta[2].row_odd, 1'b1}];
  assign pair = meta[2].word_odd ? {even_data, odd_data} : {odd_data, even_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= meta_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      pixel[c] <= pair[8 * (int'(meta[2].offset) + c) +: 8];
    end
    pixel_template <= template[meta[2].point];
    pixel_inside <= meta[2].in_level;
    pixel_first <= (meta[2].point == '0);
    pixel_last <= (meta[2].point == 6'd63);
  end

  // CORRELATOR COLUMNS
  logic [3:0][13:0] sum_i;
  logic [3:0][21:0] sum_ii;
  logic [3:0][21:0] sum_it;
  logic [3:0]       all_in;
  logic             complete;
  logic             accumulate;
  logic             accumulate_clk;

  assign accumulate = running && pixel_valid;

  vtt_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int c = 0; c < 4; c++) begin
      sum_i[c] <= (pixel_first ? 14'd0 : sum_i[c]) + 14'(pixel[c]);
      sum_ii[c] <= (pixel_first ? 22'd0 : sum_ii[c]) + 22'({8'd0, pixel[c]} * {8'd0, pixel[c]});
      sum_it[c] <= (pixel_first ? 22'd0 : sum_it[c]) + 22'({8'd0, pixel[c]} * {8'd0, pixel_template});
    end
    all_in <= (pixel_first ? 4'hf : all_in) & pixel_inside;
  end

  // HOLD
  logic [3:0]        hold_eligible;
  logic [3:0][13:0]  hold_si;
  logic [3:0][21:0]  hold_sii;
  logic [3:0][21:0]  hold_sit;
  logic [2:0]        hold_pass;
  logic signed [4:0] hold_dy;
  logic signed [4:0] copy_dy;
  logic [2:0]        copy_pass;
  logic              last_in_row;
  logic              hold_load;
  logic              hold_clk;

  assign copy = complete && (!hold_full || release_hold);
  assign last_in_row = (copy_pass == 3'(PASSES_PER_ROW - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      hold_full <= 1'b0;
      copy_dy <= '0;
      copy_pass <= '0;
    end else if (start) begin
      complete <= 1'b0;
      hold_full <= 1'b0;
      copy_dy <= 5'(-NCC_RANGE);
      copy_pass <= '0;
    end else begin
      if (pixel_valid && pixel_last) begin
        complete <= 1'b1;
      end else if (copy) begin
        complete <= 1'b0;
      end
      if (copy) begin
        hold_full <= 1'b1;
        if (last_in_row) begin
          copy_pass <= '0;
          copy_dy <= copy_dy + 5'sd1;
        end else begin
          copy_pass <= copy_pass + 3'd1;
        end
      end else if (release_hold) begin
        hold_full <= 1'b0;
      end
    end
  end

  assign hold_load = running && copy;

  vtt_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_si <= sum_i;
    hold_sii <= sum_ii;
    hold_sit <= sum_it;
    hold_eligible <= all_in & (last_in_row ? 4'b0001 : 4'b1111);
    hold_pass <= copy_pass;
    hold_dy <= copy_dy;
  end

  // PEAK PICKER
  logic signed [26:0] picked_num;
  logic [25:0]        picked_var;

  vtt_ncc_picker u_picker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .searching     (running),
    .clear         (start),
    .template_sum  (template_sum),
    .hold_full     (hold_full),
    .hold_eligible (hold_eligible),
    .hold_si       (hold_si),
    .hold_sii      (hold_sii),
    .hold_sit      (hold_sit),
    .hold_pass     (hold_pass),
    .hold_dy       (hold_dy),
    .release_hold  (release_hold),
    .peak_valid    (peak_valid),
    .peak_dx       (peak_dx),
    .peak_dy       (peak_dy),
    .peak_num      (picked_num),
    .peak_var      (picked_var)
  );

  assign peak_num = 32'(picked_num);
  assign peak_var = 32'(picked_var);

  // CHECKS
  assert property (@(posedge clk) !(start && running));

  // A new pass must never overwrite sums that have not reached the hold
  assert property (@(posedge clk) !(pixel_valid && pixel_first && complete && !copy));

endmodule
