// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module vtt_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic bypass,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In scan modes the reset port acts directly. A kit mux is instantiated so
  // that synthesis cannot merge the raw reset into the logic after it.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_in_n),
    .S  (bypass),
    .X  (rst_out_n)
  );

endmodule
