// Clock select between the functional and the test clock.
module vtt_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // A kit cell is instantiated so that synthesis keeps one mux on the clock path
  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
