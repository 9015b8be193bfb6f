module interface_check
  import vtt_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        pix_tvalid,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tlast,
  input  logic        cfg_awvalid,
  input  logic [9:0]  cfg_awaddr,
  input  logic [2:0]  cfg_awprot,
  input  logic        cfg_wvalid,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_bready,
  input  logic        cfg_arvalid,
  input  logic [9:0]  cfg_araddr,
  input  logic [2:0]  cfg_arprot,
  input  logic        cfg_rready,
  input  logic        res_tready,
  input  logic [15:0] scan_in
);

  // The tracker in functional mode
  vtt u_vtt (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awprot  (cfg_awprot),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (),
    .cfg_araddr  (cfg_araddr),
    .cfg_arprot  (cfg_arprot),
    .cfg_rvalid  (),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (),
    .cfg_rresp   (),
    .res_tvalid  (),
    .res_tready  (res_tready),
    .res_tdata   (),
    .res_tlast   (),
    .irq         (),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // RULES AT LANE 0 AND THE SEARCH
  // The same expressions that the idle read check takes as given
  logic       lane_reset_n;
  logic       lane_start;
  logic       lane_busy;
  logic [3:0] bank_write;
  logic [3:0] search_read;
  logic       template_write;

  assign lane_reset_n = u_vtt.g_lane[0].u_lane.rst_n;
  assign lane_start = u_vtt.g_lane[0].u_lane.start;
  assign lane_busy = u_vtt.g_lane[0].u_lane.busy;
  assign bank_write = u_vtt.g_lane[0].u_lane.bank_write;
  assign search_read = u_vtt.g_lane[0].u_lane.ext_read;
  assign template_write = u_vtt.g_lane[0].u_lane.tpl_write;

  always_comb begin
    a_lane_start: assert (!lane_reset_n || !lane_start || !lane_busy);
    a_lane_idle: assert (!lane_reset_n || !lane_busy || (bank_write == '0 && !template_write && search_read == '0));
    a_search_write: assert (!lane_reset_n || !search_read[0] || !bank_write[0]);
    a_ncc_start: assert (!u_vtt.u_ncc.rst_n || !u_vtt.u_ncc.start || !u_vtt.u_ncc.running);
  end

endmodule
