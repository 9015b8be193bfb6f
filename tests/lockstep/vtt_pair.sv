// Release 2.0 and the current RTL side by side, with every output compared on both clocks.
module vtt (
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tlast,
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
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tlast,
  output logic        irq,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RELEASE 2.0
  logic        release20_pix_tready;
  logic        release20_cfg_awready;
  logic        release20_cfg_wready;
  logic        release20_cfg_bvalid;
  logic [1:0]  release20_cfg_bresp;
  logic        release20_cfg_arready;
  logic        release20_cfg_rvalid;
  logic [31:0] release20_cfg_rdata;
  logic [1:0]  release20_cfg_rresp;
  logic        release20_res_tvalid;
  logic [31:0] release20_res_tdata;
  logic        release20_res_tlast;
  logic        release20_irq;
  logic [15:0] release20_scan_out;

  release20_vtt u_release20 (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (release20_pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (release20_cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awprot  (cfg_awprot),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (release20_cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (release20_cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (release20_cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (release20_cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arprot  (cfg_arprot),
    .cfg_rvalid  (release20_cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (release20_cfg_rdata),
    .cfg_rresp   (release20_cfg_rresp),
    .res_tvalid  (release20_res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (release20_res_tdata),
    .res_tlast   (release20_res_tlast),
    .irq         (release20_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (release20_scan_out)
  );

  // CURRENT RTL
  current_vtt u_current (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awprot  (cfg_awprot),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arprot  (cfg_arprot),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .irq         (irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // COMPARISON
  // A difference is counted once for each port and clock edge. The outputs are read as the
  // edge arrives, before any flop of either design has taken it.
  localparam int PRINT_LIMIT = 40;

  longint core_cycles = 0;
  longint cfg_cycles = 0;
  longint differences = 0;
  longint test_cycles = 0;

  function automatic void compare_port(string name, logic [63:0] current, logic [63:0] reference,
                                       string clock, longint cycle);
    if (current !== reference) begin
      differences++;
      if (differences <= PRINT_LIMIT) begin
        $display("BENCH FAIL lockstep %s at %0.3f ns (%s cycle %0d): current %0h, release 2.0 %0h",
                 name, $realtime, clock, cycle, current, reference);
      end
      if (differences == PRINT_LIMIT) $display("BENCH FAIL lockstep (further differences are counted, not printed)");
    end
  endfunction

  function automatic void compare_outputs(string clock, longint cycle);
    compare_port("pix_tready", pix_tready, release20_pix_tready, clock, cycle);
    compare_port("cfg_awready", cfg_awready, release20_cfg_awready, clock, cycle);
    compare_port("cfg_wready", cfg_wready, release20_cfg_wready, clock, cycle);
    compare_port("cfg_bvalid", cfg_bvalid, release20_cfg_bvalid, clock, cycle);
    compare_port("cfg_bresp", cfg_bresp, release20_cfg_bresp, clock, cycle);
    compare_port("cfg_arready", cfg_arready, release20_cfg_arready, clock, cycle);
    compare_port("cfg_rvalid", cfg_rvalid, release20_cfg_rvalid, clock, cycle);
    compare_port("cfg_rdata", cfg_rdata, release20_cfg_rdata, clock, cycle);
    compare_port("cfg_rresp", cfg_rresp, release20_cfg_rresp, clock, cycle);
    compare_port("res_tvalid", res_tvalid, release20_res_tvalid, clock, cycle);
    compare_port("res_tdata", res_tdata, release20_res_tdata, clock, cycle);
    compare_port("res_tlast", res_tlast, release20_res_tlast, clock, cycle);
    compare_port("irq", irq, release20_irq, clock, cycle);
    compare_port("scan_out", scan_out, release20_scan_out, clock, cycle);
  endfunction

  always @(posedge clk_core) begin
    core_cycles++;
    if (scan_mode) test_cycles++;
    compare_outputs("clk_core", core_cycles);
  end

  always @(posedge clk_cfg) begin
    cfg_cycles++;
    compare_outputs("clk_cfg", cfg_cycles);
  end

  // The count follows the bench's own verdict, so it is printed only on request and the make
  // rule reads it apart from the last line
  final begin
    if ($test$plusargs("lockstep_report")) begin
      $display("lockstep: %0d clk_core cycles and %0d clk_cfg cycles compared, %0d differences",
               core_cycles, cfg_cycles, differences);
      $display("lockstep: %0d clk_core cycles in test mode, data buses not compared", test_cycles);
    end
  end

endmodule