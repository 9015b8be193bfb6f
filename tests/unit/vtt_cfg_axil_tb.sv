// Unit bench for the AXI4-Lite slave, with a plain memory behind the register bus.
`timescale 1ns/1ps
module vtt_cfg_axil_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [9:0]  awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [9:0]  araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        reg_write;
  logic        reg_read;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_error;
  logic [31:0] reg_rdata;

  always #8 clk = ~clk;

  vtt_cfg_axil dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .awvalid   (awvalid),
    .awready   (awready),
    .awaddr    (awaddr),
    .wvalid    (wvalid),
    .wready    (wready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .bvalid    (bvalid),
    .bready    (bready),
    .bresp     (bresp),
    .arvalid   (arvalid),
    .arready   (arready),
    .araddr    (araddr),
    .rvalid    (rvalid),
    .rready    (rready),
    .rdata     (rdata),
    .rresp     (rresp),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_wstrb (reg_wstrb),
    .reg_error (reg_error),
    .reg_rdata (reg_rdata)
  );

  int passes = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // REGISTER BUS RESPONDER
  // The upper half of the space answers SLVERR; outside an access the answers are garbage
  logic [31:0] memory [256];

  assign reg_error = (reg_write || reg_read) ? reg_addr[9] : 1'b1;
  assign reg_rdata = reg_read ? (reg_addr[9] ? 32'd0 : memory[reg_addr[9:2]]) : 32'hdead_beef;

  always @(posedge clk) begin
    if (reg_write && !reg_addr[9]) begin
      for (int b = 0; b < 4; b++) begin
        if (reg_wstrb[b]) begin
          memory[reg_addr[9:2]][8*b +: 8] <= reg_wdata[8*b +: 8];
        end
      end
    end
  end

  // MONITOR
  // Runs on each edge with the values of the cycle that ends there
  logic [31:0] model [256];
  logic        write_open = 1'b0;
  logic        read_open = 1'b0;
  logic        write_bus_due = 1'b0;
  logic        read_bus_due = 1'b0;
  logic [9:0]  due_addr;
  logic [31:0] due_wdata;
  logic [3:0]  due_wstrb;
  logic        b_hold = 1'b0;
  logic [1:0]  b_held;
  logic        r_hold = 1'b0;
  logic [33:0] r_held;
  logic [1:0]  expect_bresp;
  logic [1:0]  expect_rresp;
  logic [31:0] expect_rdata;
  int          writes_done = 0;
  int          reads_done = 0;
  int          order = 0;       // handshake sequence number
  int          last_write_order = 0;
  int          last_read_order = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check(!awready && !wready && !arready, "ready outputs low in reset");
      check(!bvalid && !rvalid && !reg_write && !reg_read, "no response in reset");
      write_open = 1'b0;
      read_open = 1'b0;
      write_bus_due = 1'b0;
      read_bus_due = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
    end else begin
      check(awready == wready, "aw and w taken together");

      // register bus pulses
      check(reg_write == write_bus_due, $sformatf("reg_write %b, expected %b", reg_write, write_bus_due));
      check(reg_read == read_bus_due, $sformatf("reg_read %b, expected %b", reg_read, read_bus_due));
      if (write_bus_due) begin
        check(reg_addr == due_addr && reg_wdata == due_wdata && reg_wstrb == due_wstrb, "write fields on the register bus");
      end
      if (read_bus_due) begin
        check(reg_addr == due_addr, "read address on the register bus");
      end
      write_bus_due = 1'b0;
      read_bus_due = 1'b0;

      // responses held while not accepted
      if (b_hold) begin
        check(bvalid && bresp == b_held, "B changed while bready was low");
      end
      if (r_hold) begin
        check(rvalid && {rresp, rdata} == r_held, "R changed while rready was low");
      end

      // request handshakes
      if (awvalid && awready) begin
        check(wvalid, "aw taken without w");
        check(!write_open && !read_open, "write taken while another transaction is open");
        write_open = 1'b1;
        write_bus_due = 1'b1;
        due_addr = awaddr;
        due_wdata = wdata;
        due_wstrb = wstrb;
        expect_bresp = awaddr[9] ? 2'b10 : 2'b00;
        if (!awaddr[9]) begin
          for (int b = 0; b < 4; b++) begin
            if (wstrb[b]) begin
              model[awaddr[9:2]][8*b +: 8] = wdata[8*b +: 8];
            end
          end
        end
        order++;
        last_write_order = order;
      end
      if (arvalid && arready) begin
        check(!write_open && !read_open, "read taken while another transaction is open");
        read_open = 1'b1;
        read_bus_due = 1'b1;
        due_addr = araddr;
        expect_rresp = araddr[9] ? 2'b10 : 2'b00;
        expect_rdata = araddr[9] ? 32'd0 : model[araddr[9:2]];
        order++;
        last_read_order = order;
      end

      // response handshakes
      if (bvalid && bready) begin
        check(write_open, "B without a write");
        check(bresp == expect_bresp, $sformatf("bresp %b, expected %b", bresp, expect_bresp));
        write_open = 1'b0;
        writes_done++;
      end
      if (rvalid && rready) begin
        check(read_open, "R without a read");
        check(rresp == expect_rresp && rdata == expect_rdata,
              $sformatf("read %h/%b, expected %h/%b", rdata, rresp, expect_rdata, expect_rresp));
        read_open = 1'b0;
        reads_done++;
      end
      b_hold = bvalid && !bready;
      b_held = bresp;
      r_hold = rvalid && !rready;
      r_held = {rresp, rdata};
    end
  end

  // MASTER CHANNELS
  // Each drives just after an edge and sees a handshake on the edge that ends its cycle
  task automatic drive_aw(input logic [9:0] addr, input int delay);
    repeat (delay) @(posedge clk);
    #1;
    awvalid = 1'b1;
    awaddr = addr;
    do @(posedge clk); while (!awready);
    #1;
    awvalid = 1'b0;
    awaddr = $urandom;
  endtask

  task automatic drive_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
    repeat (delay) @(posedge clk);
    #1;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    do @(posedge clk); while (!wready);
    #1;
    wvalid = 1'b0;
    wdata = $urandom;
    wstrb = $urandom;
  endtask

  task automatic take_b(input int delay);
    int waited = 0;
    #1;
    bready = delay == 0;
    forever begin
      @(posedge clk);
      if (bvalid && bready) begin
        break;
      end
      if (bvalid) begin
        waited++;
      end
      #1;
      bready = waited >= delay;
    end
    #1;
    bready = 1'b0;
  endtask

  task automatic drive_ar(input logic [9:0] addr, input int delay);
    repeat (delay) @(posedge clk);
    #1;
    arvalid = 1'b1;
    araddr = addr;
    do @(posedge clk); while (!arready);
    #1;
    arvalid = 1'b0;
    araddr = $urandom;
  endtask

  task automatic take_r(input int delay);
    int waited = 0;
    #1;
    rready = delay == 0;
    forever begin
      @(posedge clk);
      if (rvalid && rready) begin
        break;
      end
      if (rvalid) begin
        waited++;
      end
      #1;
      rready = waited >= delay;
    end
    #1;
    rready = 1'b0;
  endtask

  task automatic write(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int aw_delay, input int w_delay, input int b_delay);
    fork
      drive_aw(addr, aw_delay);
      drive_w(data, strb, w_delay);
      take_b(b_delay);
    join
  endtask

  task automatic read(input logic [9:0] addr, input int ar_delay, input int r_delay);
    fork
      drive_ar(addr, ar_delay);
      take_r(r_delay);
    join
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] value);
    read(addr, 0, 0);
    check(rdata == value, $sformatf("read of %h gave %h, expected %h", addr, rdata, value));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    $urandom(11);
    for (int i = 0; i < 256; i++) begin
      memory[i] = '0;
      model[i] = '0;
    end

    // Reset with requests already waiting
    #2;
    rst_n = 1'b0;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    cycles(4);
    check(!awready && !wready && !arready, "ready outputs low in reset");
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    #1;
    rst_n = 1'b1;
    cycles(2);

    // aw and w together, then each order
    write(10'h010, 32'h1111_2222, 4'hf, 0, 0, 0);
    read_expect(10'h010, 32'h1111_2222);
    write(10'h020, 32'h3333_4444, 4'hf, 0, 3, 0);
    read_expect(10'h020, 32'h3333_4444);
    write(10'h030, 32'h5555_6666, 4'hf, 5, 0, 0);
    read_expect(10'h030, 32'h5555_6666);

    // Byte strobes
    write(10'h010, 32'haabb_ccdd, 4'b0101, 0, 0, 0);
    read_expect(10'h010, 32'h11bb_22dd);

    // Back-pressure on B and R
    write(10'h040, 32'h0badf00d, 4'hf, 1, 2, 6);
    fork
      drive_ar(10'h040, 0);
      take_r(5);
    join
    check(rdata == 32'h0badf00d && rresp == 2'b00, "read after R back-pressure");

    // SLVERR passes through, and the failed write changes nothing
    write(10'h204, 32'hffff_ffff, 4'hf, 0, 0, 2);
    check(bresp == 2'b10, "write SLVERR");
    read(10'h204, 0, 0);
    check(rresp == 2'b10 && rdata == 32'd0, "read SLVERR");

    // Write and read presented together: the read sees the new value
    fork
      write(10'h050, 32'hcafe_0001, 4'hf, 0, 0, 0);
      read(10'h050, 0, 0);
    join
    check(rdata == 32'hcafe_0001, "simultaneous read sees the write");
    check(last_write_order < last_read_order, "write taken before the read");

    // A read waits while B is held
    fork
      write(10'h060, 32'h7777_0002, 4'hf, 0, 0, 10);
      read(10'h060, 2, 0);
    join
    check(rdata == 32'h7777_0002, "read behind a held B");

    // Write waits behind a read that is held
    fork
      read(10'h060, 0, 8);
      write(10'h060, 32'h8888_0003, 4'hf, 1, 1, 0);
    join
    check(rdata == 32'h7777_0002, "read taken before a later write");
    read_expect(10'h060, 32'h8888_0003);

    // Random traffic against the model
    for (int i = 0; i < 300; i++) begin
      logic [9:0] waddr;
      logic [9:0] raddr;
      waddr = {$urandom_range(7) == 0, 4'd0, 3'($urandom), 2'b00};
      raddr = {$urandom_range(7) == 0, 4'd0, 3'($urandom), 2'b00};
      case ($urandom_range(2))
        0: write(waddr, $urandom, 4'($urandom), $urandom_range(4), $urandom_range(4), $urandom_range(3));
        1: read(raddr, $urandom_range(3), $urandom_range(3));
        default: begin
          fork
            write(waddr, $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3), $urandom_range(3));
            read(raddr, $urandom_range(3), $urandom_range(3));
          join
        end
      endcase
    end

    cycles(4);
    check(!write_open && !read_open, "no transaction left open");
    $display("writes %0d, reads %0d", writes_done, reads_done);
    $display("vtt_cfg_axil_tb: %0d passed, %0d failed", passes, errors);
    if (errors != 0) begin
      $fatal(1, "vtt_cfg_axil_tb FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "vtt_cfg_axil_tb: watchdog");
  end

endmodule
