// Pixel stream input: packet length checks and routing of window and template beats.
module vtt_pixel_in
  import vtt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pix_tvalid,
  output logic                  pix_tready,
  input  logic [63:0]           pix_tdata,
  input  logic                  pix_tlast,

  input  pix_mode_t             mode,
  input  logic                  drop,
  output logic                  pkt_done,
  output logic                  pkt_good,

  output logic                  win_beat,
  output logic                  win_first,
  output logic [6:0]            win_row,
  output logic [3:0]            win_word,
  output logic [63:0]           win_data,

  output logic [LANES-1:0]      tpl_write,
  output logic [8:0]            tpl_addr,
  output logic [63:0]           tpl_data,
  output logic                  ncc_tpl_write,
  output logic [4:0]            ncc_tpl_index,
  output logic [15:0]           ncc_tpl_pixels
);

  // TEMPLATE SHARES
  localparam int LEVEL_BEAT[3] = '{0, TPL_L1_BEAT, TPL_L2_BEAT};
  localparam int LEVEL_BASE[3] = '{0, TPL_BASE_L1, TPL_BASE_L2};

  function automatic int share_beat(int lane, int level);
    return LEVEL_BEAT[level] + lane_first_row(lane, level) * ((TPL_SIZE >> level) / 2);
  endfunction

  // PACKET STATE
  logic        accept;
  logic        in_packet;
  logic        window;          // kind of the packet in progress
  logic        dropping;
  logic        hold;            // packet end taken, waiting for mode to return to none
  logic [10:0] count;
  logic [6:0]  row;
  logic [3:0]  word;

  logic        start_window;
  logic        kind_window;
  logic        kind_none;
  logic [10:0] length;
  logic        in_length;
  logic        discard;
  logic        good_last;
  logic        template_last;
  logic        dropping_next;
  logic        hold_next;
  logic        packet_step;     // beat taken or drop
  logic        packet_clk;

  assign accept = pix_tvalid && pix_tready;
  assign start_window = (mode == PIX_WINDOW);

  assign kind_window = in_packet ? window : start_window;
  assign kind_none = !in_packet && (mode == PIX_NONE);
  assign length = kind_window ? 11'(WIN_BEATS) : 11'(TPL_BEATS);
  assign in_length = (count < length);

  // Ready is a register, so a beat can still be taken in the cycle the mode falls to none.
  // Such a beat, like one taken in the cycle of drop, starts or continues a dropped packet.
  assign discard = dropping || drop || kind_none;
  assign good_last = accept && !discard && pix_tlast && (count == length - 11'd1);

  always_comb begin
    dropping_next = dropping;
    if (accept && pix_tlast) begin
      dropping_next = 1'b0;
    end else if (accept && discard) begin
      dropping_next = 1'b1;
    end else if (drop && in_packet) begin
      dropping_next = 1'b1;
    end
  end

  // A discarded template packet also ends the load, so ready falls with it as with a good one.
  // A discarded window packet keeps ready, since the run still waits for its window.
  assign template_last = accept && !discard && pix_tlast && !kind_window;
  assign hold_next = good_last || template_last || (hold && (mode != PIX_NONE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      dropping <= 1'b0;
      hold <= 1'b0;
    end else begin
      pix_tready <= dropping_next || ((mode != PIX_NONE) && !hold_next);
      dropping <= dropping_next;
      hold <= hold_next;
    end
  end

  assign packet_step = accept || drop;

  vtt_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_step),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      window <= 1'b0;
      count <= '0;
      row <= '0;
      word <= '0;
    end else begin
      if (accept) begin
        if (pix_tlast || discard) begin
          in_packet <= 1'b0;
          count <= '0;
          row <= '0;
          word <= '0;
        end else begin
          in_packet <= 1'b1;
          window <= kind_window;
          if (in_length) begin
            count <= count + 11'd1;
            if (word == 4'd11) begin
              word <= '0;
              row <= row + 7'd1;
            end else begin
              word <= word + 4'd1;
            end
          end
        end
      end else begin
        in_packet <= 1'b0;
        count <= '0;
        row <= '0;
        word <= '0;
      end
    end
  end

  // PACKET END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_done <= 1'b0;
      pkt_good <= 1'b0;
    end else begin
      pkt_done <= accept && !discard && pix_tlast;
      pkt_good <= good_last;
    end
  end

  // WINDOW BEATS
  logic forward;
  logic window_load;
  logic window_clk;

  assign forward = accept && !discard && in_length;
  assign window_load = forward && kind_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_beat <= 1'b0;
      win_first <= 1'b0;
    end else begin
      win_beat <= forward && kind_window;
      win_first <= forward && kind_window && (count == '0);
    end
  end

  vtt_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_row <= row;
    win_word <= word;
    win_data <= pix_tdata;
  end

  // TEMPLATE BEATS
  logic [LANES-1:0] lane_hit;
  logic [8:0]       lane_addr;
  logic             template_load;
  logic             template_clk;

  always_comb begin
    lane_hit = '0;
    lane_addr = '0;
    for (int level = 0; level < 3; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((int'(count) >= share_beat(lane, level))
            && (int'(count) < share_beat(lane, level) + lane_rows(lane, level) * ((TPL_SIZE >> level) / 2))) begin
          lane_hit[lane] = 1'b1;
          lane_addr = 9'(LEVEL_BASE[level] + int'(count) - share_beat(lane, level));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_write <= '0;
      ncc_tpl_write <= 1'b0;
    end else begin
      tpl_write <= (forward && !kind_window) ? lane_hit : '0;
      ncc_tpl_write <= forward && !kind_window && (count >= 11'(TPL_L2_BEAT));
    end
  end

  assign template_load = forward && !kind_window;

  vtt_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (template_load),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk) begin
    tpl_addr <= lane_addr;
    tpl_data <= pix_tdata;
    ncc_tpl_index <= count[4:0];
    ncc_tpl_pixels <= {pix_tdata[39:32], pix_tdata[7:0]};
  end

endmodule
