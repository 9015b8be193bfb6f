// Prints one line for every enabled edge of an SRAM macro, for the enable counts.
module vtt_sram_access (
  input logic clk,
  input logic enable,
  input logic write
);

  always @(posedge clk) begin
    if (enable === 1'b1) $display("SRAM %0.3f %m %s", $realtime, write ? "write" : "read");
  end

endmodule

bind vtt_sram vtt_sram_access u_access (
  .clk    (u_mem.A_CLK),
  .enable (u_mem.A_MEN),
  .write  (u_mem.A_WEN)
);
