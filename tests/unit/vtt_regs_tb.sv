// Unit bench for the register file, with a simple model of the core side.
`timescale 1ns/1ps
module vtt_regs_tb;

  import vtt_pkg::*;

  // CLOCKS
  // clk_cfg rises on every second clk_core edge, in the same time step, as the chip's divider gives
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  always #4 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_cfg = ~clk_cfg;
  end

  // DEVICE
  logic                   rst_n = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   reg_write = 1'b0;
  logic                   reg_read = 1'b0;
  logic [9:0]             reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic [3:0]             reg_wstrb = '0;
  logic                   reg_error;
  logic [31:0]            reg_rdata;
  logic [2:0]             cmd_toggle;
  logic                   cfg_ready;
  logic [5:0][31:0]       pose;
  logic [2:0][7:0]        iter_limit;
  logic [31:0]            thresh_a;
  logic [31:0]            thresh_t;
  logic [2:0][20:0][31:0] hinv;
  logic [2:0]             cmd_seen = '0;
  logic                   core_ready = 1'b0;
  logic                   core_busy = 1'b0;
  logic                   tpl_valid = 1'b0;
  logic                   tpl_wait = 1'b0;
  logic                   done_event = 1'b0;
  logic                   record_converged = 1'b1;
  logic                   pkt_error_event = 1'b0;
  logic                   irq;

  vtt_regs dut (
    .clk_group       ({4{clk_cfg}}),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_wstrb       (reg_wstrb),
    .reg_error       (reg_error),
    .reg_rdata       (reg_rdata),
    .cmd_toggle      (cmd_toggle),
    .cfg_ready       (cfg_ready),
    .pose            (pose),
    .iter_limit      (iter_limit),
    .thresh_a        (thresh_a),
    .thresh_t        (thresh_t),
    .hinv            (hinv),
    .cmd_seen        (cmd_seen),
    .core_ready      (core_ready),
    .core_busy       (core_busy),
    .tpl_valid       (tpl_valid),
    .tpl_wait        (tpl_wait),
    .done_event      (done_event),
    .record_converged(record_converged),
    .pkt_error_event (pkt_error_event),
    .irq             (irq)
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

  // CORE MODEL
  // Copies the toggles while either side is in reset and one cycle after, then acts once on each difference
  logic core_rst_n = 1'b1;
  logic hold_commands = 1'b0;
  int   starts_seen = 0;
  int   loads_seen = 0;
  int   aborts_seen = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n || !cfg_ready) begin
      cmd_seen <= cmd_toggle;
      core_ready <= 1'b0;
      core_busy <= 1'b0;
      tpl_wait <= 1'b0;
      if (!core_rst_n) begin
        tpl_valid <= 1'b0;
      end
    end else if (!core_ready) begin
      cmd_seen <= cmd_toggle;
      core_ready <= 1'b1;
    end else if (!hold_commands && cmd_toggle != cmd_seen) begin
      if (cmd_toggle[CMD_START] != cmd_seen[CMD_START]) begin
        starts_seen++;
        core_busy <= 1'b1;
      end
      if (cmd_toggle[CMD_TPL_LOAD] != cmd_seen[CMD_TPL_LOAD]) begin
        loads_seen++;
        tpl_valid <= 1'b0;
        tpl_wait <= 1'b1;
      end
      if (cmd_toggle[CMD_ABORT] != cmd_seen[CMD_ABORT]) begin
        aborts_seen++;
        core_busy <= 1'b0;
        tpl_wait <= 1'b0;
      end
      cmd_seen <= cmd_toggle;
    end
  end

  task automatic template_arrives();
    @(posedge clk_core);
    tpl_wait <= 1'b0;
    tpl_valid <= 1'b1;
  endtask

  // A two-cycle event from a core flop; phase 0 starts on a core edge that is also a cfg edge, phase 1 between
  task automatic pulse(input bit packet_error, input bit phase);
    @(posedge clk_cfg);
    if (phase) begin
      @(posedge clk_core);
    end
    #1;
    if (packet_error) begin
      pkt_error_event = 1'b1;
    end else begin
      done_event = 1'b1;
    end
    repeat (2) @(posedge clk_core);
    #1;
    pkt_error_event = 1'b0;
    done_event = 1'b0;
  endtask

  task automatic finish_run();
    @(posedge clk_core);
    core_busy <= 1'b0;
    pulse(1'b0, 1'b0);
  endtask

  // MONITOR
  // Outputs that cross to the core, and irq, may change only on a cfg edge; irq also resets at once
  logic [2:0] toggle_mid;
  logic       ready_mid;
  logic       irq_mid;
  logic       reset_seen = 1'b0;

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(negedge clk_core) begin
    if (clk_cfg) begin
      toggle_mid = cmd_toggle;
      ready_mid = cfg_ready;
      irq_mid = irq;
      reset_seen = 1'b0;
    end else begin
      check(cmd_toggle == toggle_mid && cfg_ready == ready_mid, "cmd_toggle or cfg_ready moved off a cfg edge");
      if (!reset_seen) begin
        check(irq == irq_mid, "irq moved off a cfg edge");
      end
    end
  end

  // REGISTER BUS
  logic        last_error;
  logic [31:0] last_rdata;

  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb);
    @(posedge clk_cfg);
    #1;
    reg_write = write;
    reg_read = !write;
    reg_addr = addr;
    reg_wdata = data;
    reg_wstrb = strb;
    @(posedge clk_cfg);
    last_error = reg_error;
    last_rdata = reg_rdata;
    #1;
    reg_write = 1'b0;
    reg_read = 1'b0;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    reg_wstrb = $urandom;
  endtask

  task automatic write_expect(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb, input bit error,
                              input string what);
    access(1'b1, addr, data, strb);
    check(last_error == error, $sformatf("%s: write to %h answered %0d, expected %0d", what, addr, last_error, error));
  endtask

  task automatic read_expect(input logic [9:0] addr, input logic [31:0] value, input bit error, input string what);
    access(1'b0, addr, '0, '0);
    check(last_error == error && last_rdata == value,
          $sformatf("%s: read of %h gave %h/%0d, expected %h/%0d", what, addr, last_rdata, last_error, value, error));
  endtask

  task automatic command(input int bit_index, input bit error, input string what);
    write_expect(ADDR_CTRL, 32'd1 << bit_index, 4'b0001, error, what);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_cfg);
    #1;
  endtask

  // REGISTER MODEL
  // Words by address[9:2]: the stored bits of every RW word
  logic [31:0] model [256];
  logic [31:0] stored_bits [256];
  logic        config_word [256];
  logic [2:0]  model_irq_status = '0;
  logic [2:0]  model_irq_enable = '0;

  function automatic bit mapped(input int index);
    return index <= 13 || (index >= 64 && index < 64 + 21) || (index >= 96 && index < 96 + 21)
        || (index >= 128 && index < 128 + 21);
  endfunction

  function automatic logic [31:0] expected_word(input int index);
    case (index)
      0: return 32'h5654_0003;
      1: return 32'd0;
      2: return {28'd0, tpl_wait, !core_ready, tpl_valid, core_busy};
      3: return {29'd0, model_irq_status};
      4: return {29'd0, model_irq_enable};
      default: return mapped(index) ? model[index] : 32'd0;
    endcase
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 256; i++) begin
      model[i] = '0;
      stored_bits[i] = '0;
      config_word[i] = 1'b0;
    end
    for (int i = 5; i <= 13; i++) begin
      config_word[i] = 1'b1;
      stored_bits[i] = 32'hffff_ffff;
    end
    stored_bits[5] = 32'h00ff_ffff;
    model[5] = 32'h0008_0808;
    model[6] = 32'h0000_8000;
    model[7] = 32'h0000_4000;
    model[8] = 32'h2000_0000;
    model[11] = 32'h2000_0000;
    model[12] = 32'h3000_0000;
    model[13] = 32'h3000_0000;
    for (int l = 0; l < 3; l++) begin
      for (int k = 0; k < 21; k++) begin
        config_word[64 + 32 * l + k] = 1'b1;
        stored_bits[64 + 32 * l + k] = 32'hffff_ffff;
      end
    end
    model_irq_status = '0;
    model_irq_enable = '0;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb,
                                        input logic [31:0] bits);
    logic [31:0] mask;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}} & bits;
    return (old & ~mask) | (data & mask);
  endfunction

  // Every word address, and the configuration as the core sees it
  task automatic check_all(input string what);
    for (int i = 0; i < 256; i++) begin
      read_expect(10'(4 * i), expected_word(i), !mapped(i), what);
    end
    check(iter_limit[0] == model[5][23:16] && iter_limit[1] == model[5][15:8] && iter_limit[2] == model[5][7:0],
          $sformatf("%s: iter_limit port", what));
    check(thresh_a == model[6] && thresh_t == model[7], $sformatf("%s: threshold ports", what));
    for (int w = 0; w < 6; w++) begin
      check(pose[w] == model[8 + w], $sformatf("%s: pose[%0d] port", what, w));
    end
    for (int l = 0; l < 3; l++) begin
      for (int k = 0; k < 21; k++) begin
        check(hinv[l][k] == model[64 + 32 * l + k], $sformatf("%s: hinv[%0d][%0d] port", what, l, k));
      end
    end
  endtask

  // Random writes to any address while the core is idle
  task automatic random_writes(input int count);
    for (int n = 0; n < count; n++) begin
      int index;
      logic [31:0] data;
      logic [3:0] strb;
      index = ($urandom_range(3) == 0) ? $urandom_range(255) : (5 + $urandom_range(8));
      if ($urandom_range(1) == 0) begin
        index = 64 + 32 * $urandom_range(2) + $urandom_range(20);
      end
      if (index >= 1 && index <= 4) begin
        index = 9;
      end
      data = $urandom;
      strb = $urandom;
      write_expect(10'(4 * index), data, strb, !mapped(index), "random write");
      if (config_word[index]) begin
        model[index] = merge(model[index], data, strb, stored_bits[index]);
      end
    end
  endtask

  // TESTS
  int commands_sent = 0;

  initial begin
    $urandom(5);
    model_reset();

    // Reset
    #2;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    cycles(4);
    check(!cfg_ready && cmd_toggle == 3'b000 && !irq, "reset state of the cross-domain outputs");
    rst_n = 1'b1;
    core_rst_n = 1'b1;
    cycles(1);
    check(cfg_ready, "cfg_ready after reset");
    cycles(2);
    check(core_ready, "core model ready");
    check_all("after reset");

    // Every register written whole and read back, then with byte strobes
    for (int i = 0; i < 256; i++) begin
      if (config_word[i]) begin
        logic [31:0] data;
        data = $urandom;
        write_expect(10'(4 * i), data, 4'hf, 1'b0, "whole word");
        model[i] = data & stored_bits[i];
      end
    end
    check_all("after whole-word writes");
    random_writes(300);
    check_all("after random writes");

    // Read-only words ignore writes, CTRL reads 0, offsets inside a word are ignored
    write_expect(ADDR_ID, 32'hffff_ffff, 4'hf, 1'b0, "ID write");
    write_expect(ADDR_STATUS, 32'hffff_ffff, 4'hf, 1'b0, "STATUS write");
    read_expect(ADDR_ID, 32'h5654_0003, 1'b0, "ID");
    read_expect(ADDR_CTRL, 32'd0, 1'b0, "CTRL");
    read_expect(ADDR_THRESH_A + 10'd3, model[6], 1'b0, "offset read");
    write_expect(ADDR_HINV + 10'h80 + 10'd2, 32'h1234_5678, 4'hf, 1'b0, "offset write");
    model[96] = 32'h1234_5678;
    read_expect(ADDR_HINV + 10'h80, 32'h1234_5678, 1'b0, "offset write read back");

    // IRQ_ENABLE and events in either phase
    write_expect(ADDR_IRQ_ENABLE, 32'hffff_fffd, 4'h1, 1'b0, "IRQ_ENABLE");
    model_irq_enable = 3'b101;
    read_expect(ADDR_IRQ_ENABLE, 32'd5, 1'b0, "IRQ_ENABLE read");
    write_expect(ADDR_IRQ_ENABLE, 32'h3, 4'he, 1'b0, "IRQ_ENABLE without byte 0");
    read_expect(ADDR_IRQ_ENABLE, 32'd5, 1'b0, "IRQ_ENABLE kept");
    for (int phase = 0; phase < 2; phase++) begin
      for (int source = 0; source < 2; source++) begin
        pulse(source[0], phase[0]);
        cycles(1);
        model_irq_status[source] = 1'b1;
        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0, $sformatf("event %0d phase %0d", source, phase));
        check(irq == (|(model_irq_status & model_irq_enable)), "irq follows status and enable");
        write_expect(ADDR_IRQ_STATUS, 32'd1 << source, 4'h1, 1'b0, "W1C");
        model_irq_status[source] = 1'b0;
        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0, "cleared");
      end
    end

    // A W1C in the cycle after the event was taken: the tail of the pulse must not set it again
    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "enable both");
    model_irq_enable = 2'b11;
    for (int phase = 0; phase < 2; phase++) begin
      for (int source = 0; source < 2; source++) begin
        fork
          pulse(source[0], phase[0]);
          begin
            @(posedge clk_cfg);
            write_expect(ADDR_IRQ_STATUS, 32'd1 << source, 4'h1, 1'b0, "W1C right after the event");
          end
          begin
            repeat (2) @(posedge clk_cfg);
            #2;
            check(irq, $sformatf("irq set by event %0d phase %0d", source, phase));
          end
        join
        cycles(2);
        read_expect(ADDR_IRQ_STATUS, 32'd0, 1'b0, $sformatf("cleared after event %0d phase %0d", source, phase));
        check(!irq, "irq low after the clear");
      end
    end
    write_expect(ADDR_IRQ_ENABLE, 32'd1, 4'h1, 1'b0, "enable DONE");
    model_irq_enable = 2'b01;

    // Both pending, one cleared, a clear without byte 0, irq through each enable
    fork
      pulse(1'b0, 1'b1);
      pulse(1'b1, 1'b0);
    join
    cycles(1);
    model_irq_status = 2'b11;
    check(irq, "irq with DONE enabled");
    write_expect(ADDR_IRQ_STATUS, 32'd3, 4'h2, 1'b0, "W1C without byte 0");
    read_expect(ADDR_IRQ_STATUS, 32'd3, 1'b0, "W1C without byte 0 keeps both");
    write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE");
    model_irq_status = 2'b10;
    read_expect(ADDR_IRQ_STATUS, 32'd2, 1'b0, "PKT_ERR stays");
    check(!irq, "irq low with PKT_ERR masked");
    write_expect(ADDR_IRQ_ENABLE, 32'd2, 4'h1, 1'b0, "enable PKT_ERR");
    model_irq_enable = 2'b10;
    check(irq, "irq with PKT_ERR enabled");
    write_expect(ADDR_IRQ_STATUS, 32'd2, 4'h1, 1'b0, "W1C of PKT_ERR");
    model_irq_status = 2'b00;
    check(!irq, "irq low after clear");
    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "enable both");
    model_irq_enable = 2'b11;

    // The event wins over a W1C in the same cfg cycle, in either phase
    for (int phase = 0; phase < 2; phase++) begin
      for (int source = 0; source < 2; source++) begin
        @(posedge clk_cfg);
        #1;
        reg_write = 1'b1;
        reg_addr = ADDR_IRQ_STATUS;
        reg_wdata = 32'd3;
        reg_wstrb = 4'hf;
        if (phase == 1) begin
          @(posedge clk_core);
          #1;
        end
        if (source == 0) begin
          done_event = 1'b1;
        end else begin
          pkt_error_event = 1'b1;
        end
        @(posedge clk_cfg);
        #1;
        reg_write = 1'b0;
        if (phase == 0) begin
          done_event = 1'b0;
          pkt_error_event = 1'b0;
        end else begin
          @(posedge clk_core);
          #1;
          done_event = 1'b0;
          pkt_error_event = 1'b0;
        end
        model_irq_status = 2'b00;
        model_irq_status[source] = 1'b1;
        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0, $sformatf("event against W1C, phase %0d", phase));
        check(irq, "irq after event against W1C");
        write_expect(ADDR_IRQ_STATUS, 32'd3, 4'h1, 1'b0, "W1C");
        model_irq_status = 2'b00;
      end
    end

    // NOT_CONVERGED
    // Set with DONE by a record that did not converge, in either phase. The converged input turns
    // over right after the edge that takes the event, as a START would make it, and must not count.
    write_expect(ADDR_IRQ_STATUS, 32'd7, 4'h1, 1'b0, "W1C of all");
    model_irq_status = 3'b000;
    write_expect(ADDR_IRQ_ENABLE, 32'd4, 4'h1, 1'b0, "enable NOT_CONVERGED");
    model_irq_enable = 3'b100;
    read_expect(ADDR_IRQ_ENABLE, 32'd4, 1'b0, "IRQ_ENABLE NOT_CONVERGED read back");
    for (int phase = 0; phase < 2; phase++) begin
      for (int converged = 0; converged < 2; converged++) begin
        record_converged = converged[0];
        fork
          pulse(1'b0, phase[0]);
          begin
            repeat (2) @(posedge clk_cfg);
            #1;
            check(irq == !converged[0], $sformatf("irq %b at the edge that takes the DONE event, CONVERGED %0d", irq,
                                                  converged));
            record_converged = !converged[0];
          end
        join
        cycles(1);
        model_irq_status = {!converged[0], 2'b01};
        read_expect(ADDR_IRQ_STATUS, {29'd0, model_irq_status}, 1'b0,
                    $sformatf("DONE of a record with CONVERGED %0d, phase %0d", converged, phase));
        check(irq == !converged[0], $sformatf("irq %b on NOT_CONVERGED alone, CONVERGED %0d", irq, converged));
        write_expect(ADDR_IRQ_STATUS, 32'd4, 4'h1, 1'b0, "W1C of NOT_CONVERGED");
        model_irq_status[2] = 1'b0;
        read_expect(ADDR_IRQ_STATUS, 32'd1, 1'b0, "DONE kept by a W1C of NOT_CONVERGED");
        check(!irq, "irq low with only DONE set and masked");
        write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE");
        model_irq_status = 3'b000;
      end
    end

    // A PKT_ERR event sets nothing else, whatever the converged input
    record_converged = 1'b0;
    pulse(1'b1, 1'b0);
    cycles(1);
    read_expect(ADDR_IRQ_STATUS, 32'd2, 1'b0, "PKT_ERR with CONVERGED low");
    check(!irq, "irq low on PKT_ERR with only NOT_CONVERGED enabled");
    write_expect(ADDR_IRQ_STATUS, 32'd2, 4'h1, 1'b0, "W1C of PKT_ERR");
    cycles(4);
    read_expect(ADDR_IRQ_STATUS, 32'd0, 1'b0, "no event, CONVERGED low");

    // Masked, then unmasked with the bit set, and W1C without byte 0
    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "enable DONE and PKT_ERR");
    model_irq_enable = 3'b011;
    pulse(1'b0, 1'b1);
    cycles(1);
    model_irq_status = 3'b101;
    write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE");
    model_irq_status = 3'b100;
    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED kept by a W1C of DONE");
    check(!irq, "irq low with NOT_CONVERGED masked");
    write_expect(ADDR_IRQ_STATUS, 32'd4, 4'he, 1'b0, "W1C of NOT_CONVERGED without byte 0");
    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED kept");
    write_expect(ADDR_IRQ_ENABLE, 32'hffff_ffff, 4'hf, 1'b0, "enable all");
    model_irq_enable = 3'b111;
    read_expect(ADDR_IRQ_ENABLE, 32'd7, 1'b0, "IRQ_ENABLE reads its three bits");
    check(irq, "irq with NOT_CONVERGED unmasked");
    write_expect(ADDR_IRQ_STATUS, 32'd4, 4'h1, 1'b0, "W1C of NOT_CONVERGED");
    model_irq_status = 3'b000;
    check(!irq, "irq low after the W1C of NOT_CONVERGED");

    // The event wins over a W1C of NOT_CONVERGED in the same cfg cycle, in either phase
    write_expect(ADDR_IRQ_ENABLE, 32'd4, 4'h1, 1'b0, "enable NOT_CONVERGED");
    model_irq_enable = 3'b100;
    record_converged = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int both = 0; both < 2; both++) begin
        @(posedge clk_cfg);
        #1;
        reg_write = 1'b1;
        reg_addr = ADDR_IRQ_STATUS;
        reg_wdata = both ? 32'd5 : 32'd4;
        reg_wstrb = 4'h1;
        if (phase == 1) begin
          @(posedge clk_core);
          #1;
        end
        done_event = 1'b1;
        @(posedge clk_cfg);
        #1;
        reg_write = 1'b0;
        if (phase == 1) begin
          @(posedge clk_core);
          #1;
        end
        done_event = 1'b0;
        model_irq_status = 3'b101;
        read_expect(ADDR_IRQ_STATUS, 32'd5, 1'b0, $sformatf("DONE event against a W1C of %0d, phase %0d",
                                                           both ? 5 : 4, phase));
        check(irq, "irq after the event against the W1C");
        write_expect(ADDR_IRQ_STATUS, 32'd5, 4'h1, 1'b0, "W1C");
        model_irq_status = 3'b000;
        read_expect(ADDR_IRQ_STATUS, 32'd0, 1'b0, "cleared after the event against the W1C");
      end
    end
    record_converged = 1'b1;
    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "enable DONE and PKT_ERR");
    model_irq_enable = 3'b011;

    // CTRL form
    command(0, 1'b1, "START without a template");
    write_expect(ADDR_CTRL, 32'd2, 4'b1110, 1'b1, "CTRL without byte 0");
    write_expect(ADDR_CTRL, 32'd0, 4'b0001, 1'b1, "CTRL with no command");
    write_expect(ADDR_CTRL, 32'd3, 4'b0001, 1'b1, "CTRL with two commands");
    write_expect(ADDR_CTRL, 32'd6, 4'b0001, 1'b1, "CTRL with two commands");
    write_expect(ADDR_CTRL, 32'd7, 4'b0001, 1'b1, "CTRL with three commands");
    cycles(2);
    check(cmd_toggle == 3'b000 && starts_seen + loads_seen + aborts_seen == 0, "refused CTRL writes send nothing");

    // Template load, then START while the template is awaited
    command(CMD_TPL_LOAD, 1'b0, "TPL_LOAD when idle");
    commands_sent++;
    cycles(1);
    check(loads_seen == 1 && tpl_wait, "template load reached the core");
    command(CMD_TPL_LOAD, 1'b1, "TPL_LOAD while the template is awaited");
    command(CMD_START, 1'b1, "START while the template is awaited");
    write_expect(ADDR_POSE, 32'h1, 4'hf, 1'b0, "config write while the template is awaited");
    model[8] = 32'h1;
    template_arrives();
    cycles(1);
    read_expect(ADDR_STATUS, 32'b0010, 1'b0, "STATUS with a valid template");

    // Commands on their way
    hold_commands = 1'b1;
    command(CMD_START, 1'b0, "START when idle");
    commands_sent++;
    cycles(2);
    check(cmd_toggle != cmd_seen, "command held on its way");
    command(CMD_START, 1'b1, "START while a command is on its way");
    command(CMD_TPL_LOAD, 1'b1, "TPL_LOAD while a command is on its way");
    write_expect(ADDR_THRESH_A, 32'hffff_ffff, 4'hf, 1'b1, "config write while a command is on its way");
    write_expect(ADDR_HINV + 10'h104, 32'hffff_ffff, 4'hf, 1'b1, "HINV write while a command is on its way");
    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "IRQ_ENABLE while a command is on its way");
    hold_commands = 1'b0;
    cycles(1);
    check(starts_seen == 1 && core_busy, "start reached the core once");

    // Busy
    read_expect(ADDR_STATUS, 32'b0011, 1'b0, "STATUS while busy");
    command(CMD_START, 1'b1, "START while busy");
    command(CMD_TPL_LOAD, 1'b1, "TPL_LOAD while busy");
    for (int i = 5; i <= 13; i++) begin
      write_expect(10'(4 * i), 32'hffff_ffff, 4'hf, 1'b1, "config write while busy");
    end
    for (int l = 0; l < 3; l++) begin
      write_expect(ADDR_HINV + 10'(128 * l + 4 * 20), 32'hffff_ffff, 4'hf, 1'b1, "HINV write while busy");
    end
    check_all("busy");
    finish_run();
    cycles(1);
    model_irq_status[0] = 1'b1;
    read_expect(ADDR_IRQ_STATUS, 32'd1, 1'b0, "DONE after the run");
    check(irq, "irq on DONE");
    write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C DONE");
    model_irq_status = 2'b00;

    // ABORT is taken whenever the core is ready
    command(CMD_ABORT, 1'b0, "ABORT when idle");
    commands_sent++;
    command(CMD_START, 1'b0, "START again");
    commands_sent++;
    cycles(1);
    command(CMD_ABORT, 1'b0, "ABORT while busy");
    commands_sent++;
    cycles(1);
    check(!core_busy && aborts_seen == 2 && starts_seen == 2, "aborts reached the core");
    hold_commands = 1'b1;
    command(CMD_START, 1'b0, "START before an ABORT");
    commands_sent++;
    command(CMD_ABORT, 1'b0, "ABORT while a command is on its way");
    commands_sent++;
    hold_commands = 1'b0;
    cycles(2);
    check(aborts_seen == 3 && starts_seen == 3, "both commands reached the core");

    // NOT_CONVERGED set before a core reset, which the register file sees only as the core not ready
    record_converged = 1'b0;
    pulse(1'b0, 1'b0);
    cycles(1);
    record_converged = 1'b1;
    write_expect(ADDR_IRQ_STATUS, 32'd1, 4'h1, 1'b0, "W1C of DONE before core reset");
    model_irq_status = 3'b100;
    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED before core reset");

    // Core reset: commands refused until the core is ready, config writes taken
    core_rst_n = 1'b0;
    cycles(2);
    read_expect(ADDR_STATUS, 32'b0100, 1'b0, "STATUS in core reset");
    command(CMD_ABORT, 1'b1, "ABORT in core reset");
    command(CMD_TPL_LOAD, 1'b1, "TPL_LOAD in core reset");
    command(CMD_START, 1'b1, "START in core reset");
    write_expect(ADDR_ITER_LIMIT, 32'h0, 4'hf, 1'b0, "config write in core reset");
    model[5] = 32'h0;
    write_expect(ADDR_IRQ_ENABLE, 32'd3, 4'h1, 1'b0, "IRQ_ENABLE in core reset");
    check_all("core reset");
    core_rst_n = 1'b1;
    cycles(2);
    read_expect(ADDR_IRQ_STATUS, 32'd4, 1'b0, "NOT_CONVERGED kept through core reset");
    command(CMD_START, 1'b1, "START without a template after core reset");
    command(CMD_TPL_LOAD, 1'b0, "TPL_LOAD after core reset");
    commands_sent++;
    cycles(1);
    check(tpl_wait && !tpl_valid, "template awaited after core reset");
    template_arrives();
    cycles(1);

    // cfg reset alone: registers to reset values, no command created
    random_writes(20);
    pulse(1'b1, 1'b0);
    cycles(1);
    model_irq_status[1] = 1'b1;
    read_expect(ADDR_IRQ_STATUS, 32'd6, 1'b0, "PKT_ERR and NOT_CONVERGED before cfg reset");
    check(irq, "irq before cfg reset");
    check(cmd_toggle != 3'b000, "toggles set before cfg reset");
    @(posedge clk_cfg);
    #3;
    rst_n = 1'b0;
    #1;
    check(!irq, "irq cleared at once by cfg reset");
    check(cfg_ready && cmd_toggle != 3'b000, "cross-domain outputs wait for the cfg edge");
    cycles(3);
    check(!cfg_ready && cmd_toggle == 3'b000, "cross-domain outputs reset on the edge");
    rst_n = 1'b1;
    model_reset();
    cycles(3);
    check_all("after cfg reset");
    check(starts_seen == 3 && loads_seen == 2 && aborts_seen == 3, "a reset makes no command");
    check(starts_seen + loads_seen + aborts_seen == commands_sent, "every accepted command seen once");

    // Commands work again after the cfg reset
    command(CMD_START, 1'b0, "START after cfg reset");
    cycles(2);
    check(starts_seen == 4, "start after cfg reset reached the core");

    $display("vtt_regs_tb: %0d passed, %0d failed", passes, errors);
    if (errors != 0) begin
      $fatal(1, "vtt_regs_tb FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "vtt_regs_tb: watchdog");
  end

endmodule
