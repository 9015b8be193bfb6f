// Formal model of the 512x64 SRAM: its output register as the kit's behavioural model has it.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // The array is left out. memory_word stands for the word at A_ADDR and is driven by the
  // proof script from a free input, so a read returns any value the array could hold.
  logic [63:0] memory_word;
  logic [63:0] read_word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        read_word <= (memory_word & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      read_word <= memory_word;
    end
  end

  assign A_DOUT = read_word;

endmodule
