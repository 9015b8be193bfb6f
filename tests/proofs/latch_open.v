// The clock gate latch as a wire, for a model with one clock edge per cycle.
module \$dlatch (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1'b1;
  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule
