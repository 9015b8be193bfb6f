// One 512x64 single-port SRAM with its test-mode enable and clock gating.
module vtt_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic mem_clk;
  logic mem_enable;

  // The memory clock stops in shift, so no SRAM toggles while chains load
  vtt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!scan_en),
    .test_enable (1'b0),
    .gated_clk   (mem_clk)
  );

  assign mem_enable = enable & !scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (mem_clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
