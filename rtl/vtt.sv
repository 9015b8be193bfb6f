// Visual target tracker: pyramid, NCC search and Lucas-Kanade refinement.
module vtt
  import vtt_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // PIXEL STREAM
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tlast,

  // AXI4-LITE
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [9:0]  cfg_awaddr,
  input  logic [2:0]  cfg_awprot,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [9:0]  cfg_araddr,
  input  logic [2:0]  cfg_arprot,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // RESULT STREAM
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tlast,
  output logic        irq,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic       clk_cfg_root;
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic [3:0] clk_core_group;
  logic [3:0] clk_cfg_group;

  vtt_clock_mux u_cfg_clock_mux (
    .clk_func (clk_cfg),
    .clk_test (clk_core),
    .select   (scan_mode),
    .clk_out  (clk_cfg_root)
  );

  vtt_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .bypass    (scan_mode),
    .rst_out_n (core_rst_n)
  );

  vtt_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_root),
    .rst_in_n  (rst_cfg_n),
    .bypass    (scan_mode),
    .rst_out_n (cfg_rst_n)
  );

  vtt_scan_groups u_scan_groups (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg_root),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .clk_core_group (clk_core_group),
    .clk_cfg_group  (clk_cfg_group)
  );

  assign scan_out = '0;

  // CFG DOMAIN
  logic                  reg_write;
  logic                  reg_read;
  logic [9:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [3:0]            reg_wstrb;
  logic                  reg_error;
  logic [31:0]           reg_rdata;

  logic [2:0]            cmd_toggle;
  logic                  cfg_ready;
  logic [5:0][31:0]      cfg_pose;
  logic [2:0][7:0]       cfg_iter_limit;
  logic [31:0]           cfg_thresh_a;
  logic [31:0]           cfg_thresh_t;
  logic [2:0][20:0][31:0] cfg_hinv;

  logic [2:0]            cmd_seen;
  logic                  core_ready;
  logic                  core_busy;
  logic                  tpl_valid;
  logic                  tpl_wait;
  logic                  done_event;
  logic                  record_converged;
  logic                  pkt_error_event;

  vtt_cfg_axil u_cfg_axil (
    .clk         (clk_cfg_group[0]),
    .rst_n       (cfg_rst_n),
    .scan_en     (scan_en),
    .awvalid     (cfg_awvalid),
    .awready     (cfg_awready),
    .awaddr      (cfg_awaddr),
    .wvalid      (cfg_wvalid),
    .wready      (cfg_wready),
    .wdata       (cfg_wdata),
    .wstrb       (cfg_wstrb),
    .bvalid      (cfg_bvalid),
    .bready      (cfg_bready),
    .bresp       (cfg_bresp),
    .arvalid     (cfg_arvalid),
    .arready     (cfg_arready),
    .araddr      (cfg_araddr),
    .rvalid      (cfg_rvalid),
    .rready      (cfg_rready),
    .rdata       (cfg_rdata),
    .rresp       (cfg_rresp),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_wstrb   (reg_wstrb),
    .reg_error   (reg_error),
    .reg_rdata   (reg_rdata)
  );

  vtt_regs u_regs (
    .clk_group       (clk_cfg_group),
    .rst_n           (cfg_rst_n),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .cmd_toggle      (cmd_toggle),
    .cfg_ready       (cfg_ready),
    .pose            (cfg_pose),
    .iter_limit      (cfg_iter_limit),
    .thresh_a        (cfg_thresh_a),
    .thresh_t        (cfg_thresh_t),
    .hinv            (cfg_hinv),
    .cmd_seen        (cmd_seen),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .tpl_valid       (tpl_valid),
    .tpl_wait        (tpl_wait),
    .done_event      (done_event),
    .record_converged(record_converged),
    .pkt_error_event (pkt_error_event),
    .irq             (irq)
  );

  // PIXEL INPUT AND PYRAMID
  pix_mode_t              pix_mode;
  logic                   pix_drop;
  logic                   pkt_done;
  logic                   pkt_good;

  logic                   win_beat;
  logic                   win_first;
  logic [6:0]             win_row;
  logic [3:0]             win_word;
  logic [63:0]            win_data;

  logic [LANES-1:0]       tpl_write;
  logic [8:0]             tpl_addr;
  logic [63:0]            tpl_data;
  logic                   ncc_tpl_write;
  logic [4:0]             ncc_tpl_index;
  logic [15:0]            ncc_tpl_pixels;

  logic [3:0]             bank_write;
  logic [3:0][8:0]        bank_write_addr;
  logic [3:0][63:0]       bank_write_data;
  logic                   pyramid_busy;

  vtt_pixel_in u_pixel_in (
    .clk            (clk_core_group[2]),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tdata      (pix_tdata),
    .pix_tlast      (pix_tlast),
    .mode           (pix_mode),
    .drop           (pix_drop),
    .pkt_done       (pkt_done),
    .pkt_good       (pkt_good),
    .win_beat       (win_beat),
    .win_first      (win_first),
    .win_row        (win_row),
    .win_word       (win_word),
    .win_data       (win_data),
    .tpl_write      (tpl_write),
    .tpl_addr       (tpl_addr),
    .tpl_data       (tpl_data),
    .ncc_tpl_write  (ncc_tpl_write),
    .ncc_tpl_index  (ncc_tpl_index),
    .ncc_tpl_pixels (ncc_tpl_pixels)
  );

  vtt_pyramid u_pyramid (
    .clk             (clk_core_group[2]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .win_beat        (win_beat),
    .win_first       (win_first),
    .win_row         (win_row),
    .win_word        (win_word),
    .win_data        (win_data),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .busy            (pyramid_busy)
  );

  // NCC SEARCH
  logic                   ncc_start;
  logic                   ncc_done;
  logic                   ncc_valid;
  logic signed [4:0]      ncc_dx;
  logic signed [4:0]      ncc_dy;
  logic [31:0]            ncc_num;
  logic [31:0]            ncc_var;
  logic [3:0]             ncc_read;
  logic [3:0][8:0]        ncc_read_addr;
  logic [3:0][63:0]       lane0_read_data;

  vtt_ncc u_ncc (
    .clk            (clk_core_group[2]),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tpl_write      (ncc_tpl_write),
    .tpl_index      (ncc_tpl_index),
    .tpl_pixels     (ncc_tpl_pixels),
    .start          (ncc_start),
    .pose           (cfg_pose),
    .bank_read      (ncc_read),
    .bank_read_addr (ncc_read_addr),
    .bank_read_data (lane0_read_data),
    .done           (ncc_done),
    .peak_valid     (ncc_valid),
    .peak_dx        (ncc_dx),
    .peak_dy        (ncc_dy),
    .peak_num       (ncc_num),
    .peak_var       (ncc_var)
  );

  // The pose reaches the search's position registers on two-cycle paths (constraints). Config
  // writes are refused while the core is busy, so the pose holds still from two cycles before
  // the start to the end of a search. Only rst_cfg_n can move it then, and that run ends
  // without a record.
  logic ncc_searching;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ncc_searching <= 1'b0;
    end else if (ncc_start) begin
      ncc_searching <= 1'b1;
    end else if (ncc_done) begin
      ncc_searching <= 1'b0;
    end
  end

  a_pose_still: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    (ncc_start || ncc_searching) && cfg_rst_n && $past(cfg_rst_n) && $past(cfg_rst_n, 2)
      |-> $stable(cfg_pose) && $past($stable(cfg_pose)));

  // LK LANES
  logic [1:0]             level;
  logic                   lk_start;
  logic [5:0][31:0]       pose;
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0][5:0][39:0] lane_sums;
  logic [LANES-1:0][10:0] lane_dropped;
  logic [LANES-1:0][3:0][63:0] lane_read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vtt_lk_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk_core_group[lane % 2]),
      .memory_clk      (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .bank_write      (bank_write),
      .bank_write_addr (bank_write_addr),
      .bank_write_data (bank_write_data),
      .tpl_write       (tpl_write[lane]),
      .tpl_addr        (tpl_addr),
      .tpl_data        (tpl_data),
      .ext_read        (lane == 0 ? ncc_read : 4'b0000),
      .ext_read_addr   (ncc_read_addr),
      .bank_read_data  (lane_read_data[lane]),
      .level           (level),
      .start           (lk_start),
      .pose            (pose),
      .done            (lane_done[lane]),
      .sums            (lane_sums[lane]),
      .dropped         (lane_dropped[lane])
    );
  end

  assign lane0_read_data = lane_read_data[0];

  // UPDATE UNIT
  logic                   pose_load;
  logic                   update_start;
  logic                   update_done;
  logic                   update_converged;

  vtt_update u_update (
    .clk          (clk_core_group[3]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .level        (level),
    .hinv         (cfg_hinv),
    .thresh_a     (cfg_thresh_a),
    .thresh_t     (cfg_thresh_t),
    .pose_load    (pose_load),
    .predicted    (cfg_pose),
    .peak_valid   (ncc_valid),
    .peak_dx      (ncc_dx),
    .peak_dy      (ncc_dy),
    .start        (update_start),
    .lane_sums    (lane_sums),
    .done         (update_done),
    .converged    (update_converged),
    .pose         (pose)
  );

  // SEQUENCER
  logic                   record_start;
  logic                   record_begun;
  logic                   record_done;
  logic [31:0]            record_status;
  logic [31:0]            record_iterations;
  logic [31:0]            record_dropped;

  assign record_converged = record_status[0];

  vtt_sequencer u_sequencer (
    .clk               (clk_core_group[3]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cmd_toggle        (cmd_toggle),
    .cfg_ready         (cfg_ready),
    .iter_limit        (cfg_iter_limit),
    .cmd_seen          (cmd_seen),
    .core_ready        (core_ready),
    .busy              (core_busy),
    .tpl_valid         (tpl_valid),
    .tpl_wait          (tpl_wait),
    .pkt_error_event   (pkt_error_event),
    .pix_mode          (pix_mode),
    .pix_drop          (pix_drop),
    .pkt_done          (pkt_done),
    .pkt_good          (pkt_good),
    .pyramid_busy      (pyramid_busy),
    .ncc_start         (ncc_start),
    .ncc_done          (ncc_done),
    .ncc_valid         (ncc_valid),
    .ncc_dx            (ncc_dx),
    .ncc_dy            (ncc_dy),
    .level             (level),
    .lk_start          (lk_start),
    .lane_done         (lane_done),
    .lane_dropped      (lane_dropped),
    .pose_load         (pose_load),
    .update_start      (update_start),
    .update_done       (update_done),
    .update_converged  (update_converged),
    .record_start      (record_start),
    .record_begun      (record_begun),
    .record_done       (record_done),
    .record_status     (record_status),
    .record_iterations (record_iterations),
    .record_dropped    (record_dropped)
  );

  // RESULT OUTPUT
  vtt_result_out u_result_out (
    .clk          (clk_core_group[3]),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (record_start),
    .status       (record_status),
    .iterations   (record_iterations),
    .pose         (pose),
    .ncc_num      (ncc_num),
    .ncc_var      (ncc_var),
    .dropped      (record_dropped),
    .begun        (record_begun),
    .done         (record_done),
    .done_event   (done_event),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast)
  );

endmodule
