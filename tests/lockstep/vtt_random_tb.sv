`timescale 1ns/1ps

module vtt_random_tb;
  import vtt_pkg::*;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic [63:0] pix_tdata = '0;
  logic        pix_tlast = 1'b0;
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [9:0]  cfg_awaddr = '0;
  logic [2:0]  cfg_awprot = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [9:0]  cfg_araddr = '0;
  logic [2:0]  cfg_arprot = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        res_tvalid;
  logic        res_tready = 1'b0;
  logic [31:0] res_tdata;
  logic        res_tlast;
  logic        irq;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vtt dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tdata   (pix_tdata),
    .pix_tlast   (pix_tlast),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awprot  (cfg_awprot),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arprot  (cfg_arprot),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .irq         (irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONSTANTS
  localparam int DRIVE_PS = 1200;          // inputs change this long after the clk_core edge
  localparam int SAMPLE_PS = 250;          // outputs are read this long before the next edge
  localparam logic [1:0] OKAY = 2'b00;
  localparam int ST_BUSY = 0;
  localparam int ST_TPL_VALID = 1;
  localparam int ST_TPL_WAIT = 3;
  localparam int RUN_TIMEOUT = 150000;     // clk_core cycles from START to the end of a run
  localparam int PACKET_TIMEOUT = 20000;   // clk_core cycles for a whole packet

  // RUN SETTINGS
  int     seed = 1;
  longint run_cycles = 1500000;
  int     skew_ps = 0;
  int     period_ps = 7500;
  real    period_ns = 7.5;

  // RANDOM
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % int'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // A signed value below 2^bits in magnitude
  function automatic logic [31:0] random_signed(int bits);
    logic [31:0] magnitude;
    magnitude = bits >= 32 ? random32() : random32() & ((32'd1 << bits) - 32'd1);
    return chance(50) ? -magnitude : magnitude;
  endfunction

  // CLOCKS
  // clk_cfg toggles skew_ps after every clk_core rising edge, so it rises on every second one
  longint core_cycle = 0;
  event   core_drive;
  event   core_sample;
  event   cfg_drive;
  event   cfg_sample;

  // The resets fall before the first clock edge, so that the asynchronous ones act at once
  initial begin : clock_generator
    bit cfg_rise;
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #4;
    forever begin
      clk_core = 1'b1;
      core_cycle++;
      cfg_rise = !clk_cfg;
      if (skew_ps == 0) begin
        clk_cfg = !clk_cfg;
      end else begin
        #(skew_ps / 1000.0);
        clk_cfg = !clk_cfg;
      end
      #((DRIVE_PS - skew_ps) / 1000.0);
      ->core_drive;
      if (cfg_rise) ->cfg_drive;
      #((period_ps / 2 - DRIVE_PS) / 1000.0);
      clk_core = 1'b0;
      #((period_ps - period_ps / 2 - SAMPLE_PS) / 1000.0);
      ->core_sample;
      if (!clk_cfg) ->cfg_sample;
      #(SAMPLE_PS / 1000.0);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(core_drive);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(cfg_drive);
  endtask

  // RESETS
  // Each domain is reset now and then at a random point of a cycle, clear of every clock edge
  int core_resets = 0;
  int cfg_resets = 0;

  // Delay from the drive point, at least 100 ps away from the falling edge of clk_core
  function automatic real reset_delay_ns();
    int delay;
    delay = random_range(0, period_ps - DRIVE_PS - SAMPLE_PS - 500);
    if (delay > period_ps / 2 - DRIVE_PS - 100 && delay < period_ps / 2 - DRIVE_PS + 100) delay += 200;
    return delay / 1000.0;
  endfunction

  task automatic reset_pulse(bit core, bit cfg, int cycles);
    #(reset_delay_ns());
    if (core) rst_core_n = 1'b0;
    if (cfg) rst_cfg_n = 1'b0;
    core_cycles(cycles);
    #(reset_delay_ns());
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  initial begin : reset_driver
    int kind;
    core_cycles(8);
    #(reset_delay_ns());
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    forever begin
      core_cycles(random_range(20000, 250000));
      @(core_drive);
      kind = random_range(0, 2);
      if (kind != 1) core_resets++;
      if (kind != 0) cfg_resets++;
      reset_pulse(kind != 1, kind != 0, chance(80) ? random_range(1, 12) : random_range(13, 400));
    end
  end

  // SCAN INPUTS
  // scan_in carries noise, which must not reach anything with scan_mode and scan_en low
  initial begin : scan_noise
    forever begin
      @(core_drive);
      scan_in = random32();
    end
  end

  // AXI4-LITE WRITE CHANNELS
  // The host fills in a request and raises its flag, and the channel process lowers it when
  // the response is taken or the transaction is given up in a cfg reset
  bit          write_request = 1'b0;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_finished;
  int          writes = 0;
  int          write_errors = 0;

  initial begin : write_channels
    int  address_delay;
    int  data_delay;
    int  response_delay;
    int  waited;
    bit  taken;
    forever begin
      @(cfg_drive);
      cfg_awaddr = random32();
      cfg_wdata = random32();
      cfg_wstrb = random32();
      cfg_awprot = random32();
      if (!write_request) continue;

      address_delay = chance(50) ? 0 : random_range(1, 4);
      data_delay = chance(50) ? 0 : random_range(1, 4);
      response_delay = chance(60) ? 0 : random_range(1, 6);
      write_finished = 1'b0;
      taken = 1'b0;
      waited = 0;
      while (!taken && rst_cfg_n && waited < 400) begin
        if (address_delay == 0) begin
          cfg_awvalid = 1'b1;
          cfg_awaddr = write_address;
        end
        if (data_delay == 0) begin
          cfg_wvalid = 1'b1;
          cfg_wdata = write_data;
          cfg_wstrb = write_strobe;
        end
        if (address_delay > 0) address_delay--;
        if (data_delay > 0) data_delay--;
        @(cfg_sample);
        taken = cfg_awvalid && cfg_awready && cfg_wvalid && cfg_wready && rst_cfg_n;
        @(cfg_drive);
        waited++;
      end
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;

      waited = 0;
      while (taken && !write_finished && rst_cfg_n && waited < 400) begin
        if (response_delay > 0) response_delay--;
        else cfg_bready = 1'b1;
        @(cfg_sample);
        if (cfg_bvalid && cfg_bready && rst_cfg_n) begin
          write_finished = 1'b1;
          write_response = cfg_bresp;
        end
        @(cfg_drive);
        waited++;
      end
      cfg_bready = 1'b0;
      writes += int'(write_finished);
      write_errors += int'(write_finished && write_response != OKAY);
      write_request = 1'b0;
    end
  end

  // AXI4-LITE READ CHANNELS
  bit          read_request = 1'b0;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_finished;
  int          reads = 0;

  initial begin : read_channels
    int  address_delay;
    int  response_delay;
    int  waited;
    bit  taken;
    forever begin
      @(cfg_drive);
      cfg_araddr = random32();
      cfg_arprot = random32();
      if (!read_request) continue;

      address_delay = chance(50) ? 0 : random_range(1, 4);
      response_delay = chance(60) ? 0 : random_range(1, 6);
      read_finished = 1'b0;
      taken = 1'b0;
      waited = 0;
      while (!taken && rst_cfg_n && waited < 400) begin
        if (address_delay == 0) begin
          cfg_arvalid = 1'b1;
          cfg_araddr = read_address;
        end else begin
          address_delay--;
        end
        @(cfg_sample);
        taken = cfg_arvalid && cfg_arready && rst_cfg_n;
        @(cfg_drive);
        waited++;
      end
      cfg_arvalid = 1'b0;

      waited = 0;
      while (taken && !read_finished && rst_cfg_n && waited < 400) begin
        if (response_delay > 0) response_delay--;
        else cfg_rready = 1'b1;
        @(cfg_sample);
        if (cfg_rvalid && cfg_rready && rst_cfg_n) begin
          read_finished = 1'b1;
          read_response = cfg_rresp;
          read_data = cfg_rdata;
        end
        @(cfg_drive);
        waited++;
      end
      cfg_rready = 1'b0;
      reads += int'(read_finished);
      read_request = 1'b0;
    end
  end

  // PIXEL SOURCE
  // A packet is sent on request, with random gaps. A framing error ends it early with
  // pix_tlast or runs it past its length. A core reset or a cancel from the host ends it
  // at once, with pix_tvalid low.
  typedef enum int {PACKET_TEMPLATE, PACKET_WINDOW} packet_kind_t;

  bit           packet_request = 1'b0;
  bit           packet_cancel = 1'b0;
  packet_kind_t packet_kind;
  bit           packet_framing = 1'b0;   // the host asks for a framing error
  bit           packet_whole;            // the last packet was sent to its pix_tlast
  int           packets_sent = 0;
  int           framing_errors = 0;

  initial begin : pixel_source
    int  length;
    int  last_beat;
    int  beat;
    int  gap_percent;
    int  waited;
    bit  taken;
    forever begin
      @(core_drive);
      pix_tdata = random64();
      if (!packet_request) continue;

      length = packet_kind == PACKET_WINDOW ? WIN_BEATS : TPL_BEATS;
      last_beat = length - 1;
      if (packet_framing) last_beat = chance(50) ? random_range(0, length - 2) : length + random_range(0, 40);
      gap_percent = chance(50) ? 0 : random_range(1, 60);
      beat = 0;
      waited = 0;
      packet_whole = 1'b0;
      while (rst_core_n && !packet_cancel && waited < PACKET_TIMEOUT) begin
        if (!pix_tvalid && !chance(gap_percent)) begin
          pix_tvalid = 1'b1;
          pix_tlast = beat == last_beat;
          pix_tdata = random64();
        end
        @(core_sample);
        taken = pix_tvalid && pix_tready && rst_core_n;
        @(core_drive);
        waited++;
        if (!pix_tvalid) pix_tdata = random64();
        if (taken) begin
          pix_tvalid = 1'b0;
          pix_tlast = 1'b0;
          pix_tdata = random64();
          if (beat == last_beat) begin
            packet_whole = 1'b1;
            break;
          end
          beat++;
        end
      end
      pix_tvalid = 1'b0;
      pix_tlast = 1'b0;
      packets_sent += int'(packet_whole);
      framing_errors += int'(packet_whole && packet_framing);
      packet_cancel = 1'b0;
      packet_request = 1'b0;
    end
  end

  // RESULT SINK
  // res_tready follows a policy drawn for each record, with long stalls now and then
  int records = 0;
  int full_records = 0;     // with iterations at all three levels
  int endings [4];          // converged, few samples, iteration limit, no iteration
  longint iterations [3];   // by level

  initial begin : result_sink
    logic [31:0] words [RECORD_WORDS];
    int  word;
    int  ready_percent;
    int  stall;
    bit  taken;
    word = 0;
    ready_percent = 100;
    stall = 0;
    forever begin
      @(core_sample);
      taken = res_tvalid && res_tready && rst_core_n;
      if (!rst_core_n) word = 0;
      if (taken) begin
        words[word] = res_tdata;
        if (res_tlast || word == RECORD_WORDS - 1) begin
          records++;
          for (int level = 0; level < 3; level++) iterations[level] += longint'(words[1][8*(2-level) +: 8]);
          full_records += int'(words[1][7:0] != 0 && words[1][15:8] != 0 && words[1][23:16] != 0);
          if (words[0][0]) endings[0]++;
          else if (words[0][2]) endings[1]++;
          else if (words[0][3]) endings[2]++;
          else endings[3]++;
          word = 0;
          ready_percent = chance(40) ? 100 : random_range(5, 95);
        end else begin
          word++;
        end
      end
      @(core_drive);
      if (stall > 0) begin
        stall--;
        res_tready = 1'b0;
      end else begin
        if (chance(1)) stall = random_range(1, 300);
        res_tready = chance(ready_percent);
      end
    end
  end

  // HOST
  int aborts = 0;
  int starts = 0;
  int template_loads = 0;

  task automatic write_register(logic [9:0] address, logic [31:0] data, logic [3:0] strobe, output bit okay);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_request = 1'b1;
    wait (!write_request);
    okay = write_finished && write_response == OKAY;
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] data, output bit okay);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    okay = read_finished && read_response == OKAY;
  endtask

  // A write and a read raised together, which the slave may see in the same cycle
  task automatic write_and_read(logic [9:0] address, logic [31:0] data);
    write_address = address;
    write_data = data;
    write_strobe = 4'hF;
    read_address = address;
    write_request = 1'b1;
    read_request = 1'b1;
    wait (!write_request && !read_request);
  endtask

  function automatic logic [9:0] hinv_address(int level, int entry);
    return ADDR_HINV + 10'(level * 128 + entry * 4);
  endfunction

  function automatic logic [9:0] register_address();
    case (random_range(0, 9))
      0: return ADDR_ID;
      1: return ADDR_CTRL;
      2: return ADDR_STATUS;
      3: return ADDR_IRQ_STATUS;
      4: return ADDR_IRQ_ENABLE;
      5: return ADDR_ITER_LIMIT;
      6: return chance(50) ? ADDR_THRESH_A : ADDR_THRESH_T;
      7: return ADDR_POSE + 10'(4 * random_range(0, 5));
      8: return hinv_address(random_range(0, 2), random_range(0, 20));
      default: return hinv_address(random_range(0, 3), random_range(0, 31)) | 10'(random_range(0, 3));
    endcase
  endfunction

  task automatic random_access();
    logic [31:0] data;
    bit          okay;
    int          choice;
    choice = random_range(0, 99);
    if (choice < 25) read_register(10'(random32()), data, okay);
    else if (choice < 50) read_register(register_address(), data, okay);
    else if (choice < 60) write_register(10'(random32()), random32(), random32(), okay);
    else if (choice < 70) write_register(register_address(), random32(), chance(70) ? 4'hF : 4'(random32()), okay);
    else if (choice < 80) write_register(ADDR_IRQ_STATUS, random32(), 4'(random32()), okay);
    else if (choice < 85) write_register(ADDR_IRQ_ENABLE, random32(), 4'hF, okay);
    else if (choice < 95) write_and_read(register_address(), random32());
    else write_register(ADDR_CTRL, chance(50) ? 32'(1 << random_range(0, 2)) : random32() & 32'hF,
                        chance(80) ? 4'hF : 4'(random32()), okay);
  endtask

  // Limits of 1 to 6 mostly, thresholds from never to always, a pose near the window
  // centre and inverse Hessians that move it by up to a few pixels an iteration
  task automatic configure();
    bit          okay;
    logic [31:0] limits;
    logic [31:0] value;
    int          scale;

    for (int level = 0; level < 3; level++) begin
      value = chance(8) ? 32'(random_range(0, 1)) : 32'(random_range(1, 6));
      limits[8*(2-level) +: 8] = value[7:0];
    end
    limits[31:24] = random32();
    write_register(ADDR_ITER_LIMIT, limits, 4'hF, okay);

    for (int word = 0; word < 2; word++) begin
      case (random_range(0, 4))
        0: value = 32'd0;
        1: value = word == 0 ? 32'h0000_8000 : 32'h0000_4000;
        2: value = random32();
        default: value = 32'd1 << random_range(10, 30);
      endcase
      write_register(word == 0 ? ADDR_THRESH_A : ADDR_THRESH_T, value, 4'hF, okay);
    end

    if (chance(70)) begin
      write_register(ADDR_POSE + 10'd0, 32'h2000_0000 + random_signed(26), 4'hF, okay);
      write_register(ADDR_POSE + 10'd4, random_signed(26), 4'hF, okay);
      write_register(ADDR_POSE + 10'd8, random_signed(26), 4'hF, okay);
      write_register(ADDR_POSE + 10'd12, 32'h2000_0000 + random_signed(26), 4'hF, okay);
      write_register(ADDR_POSE + 10'd16, 32'h3000_0000 + random_signed(27), 4'hF, okay);
      write_register(ADDR_POSE + 10'd20, 32'h3000_0000 + random_signed(27), 4'hF, okay);
    end else if (chance(10)) begin
      for (int word = 0; word < 6; word++) write_register(ADDR_POSE + 10'(4 * word), random32(), 4'hF, okay);
    end

    if (chance(60)) begin
      for (int level = 0; level < 3; level++) begin
        scale = chance(10) ? 0 : random_range(4, 20);
        for (int entry = 0; entry < 21; entry++) begin
          write_register(hinv_address(level, entry), scale == 0 ? 32'd0 : random_signed(scale), 4'hF, okay);
        end
      end
    end

    write_register(ADDR_IRQ_ENABLE, random32(), 4'hF, okay);
  endtask

  task automatic wait_out_of_reset();
    wait (rst_core_n && rst_cfg_n);
    cfg_cycles(random_range(4, 12));
  endtask

  // Asks for a packet and waits for its end, or for the host's timeout
  task automatic send_packet(packet_kind_t kind, bit framing);
    longint start;
    packet_kind = kind;
    packet_framing = framing;
    packet_request = 1'b1;
    start = core_cycle;
    while (packet_request && core_cycle - start < PACKET_TIMEOUT) cfg_cycles(16);
    if (packet_request) begin
      packet_cancel = 1'b1;
      wait (!packet_request);
    end
  endtask

  task automatic load_template();
    bit          okay;
    logic [31:0] status;
    write_register(ADDR_CTRL, 32'(1 << CMD_TPL_LOAD), 4'hF, okay);
    if (!okay) return;
    template_loads++;
    send_packet(PACKET_TEMPLATE, chance(10));
    repeat (8) begin
      read_register(ADDR_STATUS, status, okay);
      if (okay && !status[ST_TPL_WAIT]) break;
      cfg_cycles(random_range(1, 20));
    end
  endtask

  // A run from START to its end: window packets until one is whole, an ABORT now and then
  // at any point, other traffic meanwhile, and STATUS polled until BUSY falls
  task automatic run(bit started);
    bit          okay;
    logic [31:0] status;
    longint      start;
    longint      abort_at;
    int          windows;
    bit          window_good;

    if (!started) begin
      write_register(ADDR_CTRL, 32'(1 << CMD_START), 4'hF, okay);
      if (!okay) return;
      starts++;
    end
    start = core_cycle;
    abort_at = chance(25) ? longint'(random_range(0, 15000)) : -1;
    windows = 0;
    window_good = 1'b0;

    forever begin
      if (!packet_request && !window_good && windows < 3 && rst_core_n) begin
        if (windows > 0 && packet_whole && !packet_framing) window_good = 1'b1;
        else begin
          packet_kind = PACKET_WINDOW;
          packet_framing = windows < 2 && chance(10);
          packet_request = 1'b1;
          windows++;
        end
      end
      if (abort_at >= 0 && core_cycle - start >= abort_at) begin
        write_register(ADDR_CTRL, 32'(1 << CMD_ABORT), 4'hF, okay);
        aborts += int'(okay);
        abort_at = -1;
      end
      if (chance(15)) random_access();
      read_register(ADDR_STATUS, status, okay);
      if (okay && !status[ST_BUSY]) break;
      if (!rst_cfg_n || !rst_core_n) wait_out_of_reset();
      if (core_cycle - start > RUN_TIMEOUT) break;
      cfg_cycles(random_range(8, 150));
    end

    // A packet still offered after the run is given some time, then withdrawn
    start = core_cycle;
    while (packet_request && core_cycle - start < 3000) cfg_cycles(16);
    if (packet_request) begin
      packet_cancel = 1'b1;
      wait (!packet_request);
    end

    write_register(ADDR_IRQ_STATUS, chance(70) ? 32'h7 : random32(), 4'hF, okay);
  endtask

  initial begin : host
    logic [31:0] status;
    bit          okay;
    wait (core_cycle > 0);
    while (core_cycle < run_cycles) begin
      wait_out_of_reset();
      repeat (random_range(0, 5)) random_access();
      if (chance(60)) configure();
      read_register(ADDR_STATUS, status, okay);
      if (!okay) continue;
      if (status[ST_TPL_WAIT]) send_packet(PACKET_TEMPLATE, chance(10));
      else if (status[ST_BUSY]) run(1'b1);
      else if (!status[ST_TPL_VALID] || chance(8)) load_template();
      else begin
        if (chance(5)) begin
          packet_kind = PACKET_WINDOW;
          packet_framing = 1'b0;
          packet_request = 1'b1;
          cfg_cycles(random_range(1, 200));
        end
        run(1'b0);
      end
    end
    finish_run();
  end

  // REPORT
  // The pair counts its own compared cycles and differences
  function automatic void finish_run();
    $display("reached: seed %0d, %0d records (%0d with iterations at every level), iterations %0d at level 2, %0d at level 1, %0d at level 0",
             seed, records, full_records, iterations[2], iterations[1], iterations[0]);
    $display("reached: endings %0d converged, %0d few samples, %0d iteration limit, %0d no iteration",
             endings[0], endings[1], endings[2], endings[3]);
    $display("reached: %0d starts, %0d aborts, %0d template loads, %0d packets (%0d with framing errors), %0d core resets, %0d cfg resets, %0d writes (%0d SLVERR), %0d reads",
             starts, aborts, template_loads, packets_sent, framing_errors, core_resets, cfg_resets, writes, write_errors, reads);
    $display("[%0.1f ns] %0d clk_core cycles, %0d lockstep differences", $realtime, core_cycle, dut.differences);
    if (dut.differences != 0) $display("BENCH FAIL lockstep: %0d differences", dut.differences);
    else if (dut.core_cycles == 0 || dut.cfg_cycles == 0) $display("BENCH FAIL lockstep: no cycle compared");
    else if (full_records == 0) $display("BENCH FAIL no record with iterations at every level");
    else $display("BENCH PASS");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    rng_state ^= 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    repeat (8) void'(random32());
    skew_ps = chance(30) ? 0 : random_range(1, 500);
    $display("seed %0d, clk_cfg %0d ps after clk_core", seed, skew_ps);
  end

  // The host ends well inside this, unless a run hangs
  initial begin : watchdog
    wait (core_cycle > run_cycles + 2 * RUN_TIMEOUT);
    $display("BENCH FAIL watchdog at %0d clk_core cycles", core_cycle);
    $finish;
  end

endmodule
