// Shift-group clock gates of both domains, enabled in turn by a one-hot ring in shift.
module vtt_scan_groups (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic [3:0] clk_core_group,
  output logic [3:0] clk_cfg_group
);

  // GROUP RING
  logic [3:0] ring;
  logic [3:0] group_enable;

  // The ring stays off the scan chains, so that shift cannot load it with anything but one hot bit
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ring <= 4'b0001;
    end else begin
      // Checked once the reset is known, because a simulation starts with it unknown
      if (rst_n) begin
        ring_one_hot : assert (ring inside {4'b0001, 4'b0010, 4'b0100, 4'b1000});
      end
      if (scan_en) begin
        ring <= {ring[2:0], ring[3]};
      end
    end
  end

  assign group_enable = {4{!scan_en}} | ring;

  // GROUP GATES
  // The test enable is tied low here, unlike the functional gates, because the ring alone
  // must decide the shift edges
  for (genvar group = 0; group < 4; group++) begin : g_group
    vtt_clock_gate u_core_gate (
      .clk         (clk_core),
      .enable      (group_enable[group]),
      .test_enable (1'b0),
      .gated_clk   (clk_core_group[group])
    );

    vtt_clock_gate u_cfg_gate (
      .clk         (clk_cfg),
      .enable      (group_enable[group]),
      .test_enable (1'b0),
      .gated_clk   (clk_cfg_group[group])
    );
  end

endmodule
