// AXI4-Lite slave that hands one register access at a time to the register file.
module vtt_cfg_axil (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        awvalid,
  output logic        awready,
  input  logic [9:0]  awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [9:0]  araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  // REGISTER BUS
  output logic        reg_write,
  output logic        reg_read,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  // TRANSACTION STATE
  logic write_accept;  // awready and wready
  logic read_accept;   // arready
  logic write_error;
  logic read_error;
  logic idle;
  logic write_request;
  logic write_taken;
  logic read_taken;
  logic [5:0] step;    // one-hot, or zero when idle

  assign step = {write_accept, reg_write, bvalid, read_accept, reg_read, rvalid};
  assign idle = step == 6'd0;
  assign write_request = awvalid && wvalid;
  assign write_taken = write_accept && write_request;
  assign read_taken = read_accept && arvalid;

  // The ready outputs come from flops, so they rise one cycle after the request and the
  // port inputs never reach the register decode in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      // Checked once the reset is known, because a simulation starts with it unknown
      if (rst_n) begin
        one_step : assert ((step & (step - 6'd1)) == 6'd0);
      end
      write_accept <= idle && write_request;
      read_accept <= idle && arvalid && !write_request;
      reg_write <= write_taken;
      reg_read <= read_taken;
      bvalid <= reg_write || (bvalid && !bready);
      rvalid <= reg_read || (rvalid && !rready);
    end
  end

  assign awready = write_accept;
  assign wready = write_accept;
  assign arready = read_accept;

  // CLOCK GATES
  logic address_load;
  logic write_clk;
  logic address_clk;
  logic read_clk;

  assign address_load = write_taken || read_taken;

  vtt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_taken),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  vtt_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  vtt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // REQUEST CAPTURE
  always_ff @(posedge write_clk) begin
    reg_wdata <= wdata;
    reg_wstrb <= wstrb;
  end

  always_ff @(posedge address_clk) begin
    if (write_taken) begin
      reg_addr <= awaddr;
    end else begin
      reg_addr <= araddr;
    end
  end

  // RESPONSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_error <= 1'b0;
    end else if (reg_write) begin
      write_error <= reg_error;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_error <= 1'b0;
      rdata <= '0;
    end else begin
      read_error <= reg_error;
      rdata <= reg_rdata;
    end
  end

  assign bresp = {write_error, 1'b0};
  assign rresp = {read_error, 1'b0};

endmodule
