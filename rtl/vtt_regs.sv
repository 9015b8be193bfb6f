// Register file of the tracker: configuration, commands, status and interrupts.
module vtt_regs
  import vtt_pkg::*;
(
  input  logic                   [3:0] clk_group,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // REGISTER BUS
  input  logic                         reg_write,
  input  logic                         reg_read,
  input  logic                   [9:0] reg_addr,
  input  logic                  [31:0] reg_wdata,
  input  logic                   [3:0] reg_wstrb,
  output logic                         reg_error,
  output logic                  [31:0] reg_rdata,

  // TO THE CORE
  output logic                   [2:0] cmd_toggle,
  output logic                         cfg_ready,
  output logic             [5:0][31:0] pose,
  output logic              [2:0][7:0] iter_limit,
  output logic                  [31:0] thresh_a,
  output logic                  [31:0] thresh_t,
  output logic      [2:0][20:0][31:0] hinv,

  // FROM THE CORE
  input  logic                   [2:0] cmd_seen,
  input  logic                         core_ready,
  input  logic                         core_busy,
  input  logic                         tpl_valid,
  input  logic                         tpl_wait,
  input  logic                         done_event,
  input  logic                         record_converged,
  input  logic                         pkt_error_event,
  output logic                         irq
);

  localparam logic [3:0] INDEX_ID = ADDR_ID[5:2];
  localparam logic [3:0] INDEX_CTRL = ADDR_CTRL[5:2];
  localparam logic [3:0] INDEX_STATUS = ADDR_STATUS[5:2];
  localparam logic [3:0] INDEX_IRQ_STATUS = ADDR_IRQ_STATUS[5:2];
  localparam logic [3:0] INDEX_IRQ_ENABLE = ADDR_IRQ_ENABLE[5:2];
  localparam logic [3:0] INDEX_ITER_LIMIT = ADDR_ITER_LIMIT[5:2];
  localparam logic [3:0] INDEX_THRESH_A = ADDR_THRESH_A[5:2];
  localparam logic [3:0] INDEX_POSE = ADDR_POSE[5:2];
  localparam logic [3:0] INDEX_LAST = INDEX_POSE + 4'd5;
  localparam logic [2:0] HINV_BLOCK = ADDR_HINV[9:7];
  localparam int HINV_WORDS = 21;

  localparam logic [23:0] ITER_LIMIT_RESET = 24'h08_0808;
  localparam logic [31:0] THRESH_A_RESET = 32'h0000_8000;
  localparam logic [31:0] THRESH_T_RESET = 32'h0000_4000;
  localparam logic [5:0][31:0] POSE_RESET = {
    32'h3000_0000,  // ty
    32'h3000_0000,  // tx
    32'h2000_0000,  // d
    32'h0000_0000,  // c
    32'h0000_0000,  // b
    32'h2000_0000   // a
  };

  // ADDRESS DECODE
  logic [3:0]  low_index;
  logic [4:0]  hinv_index;
  logic        low_block;
  logic        low_hit;
  logic [2:0]  hinv_block;
  logic        hinv_hit;
  logic        config_hit;
  logic        ctrl_hit;
  logic        mapped;
  logic [1:0]  unused_offset;  // byte offset within the word

  assign unused_offset = reg_addr[1:0];
  assign low_index = reg_addr[5:2];
  assign low_block = reg_addr[9:6] == 4'd0;
  assign low_hit = low_block && low_index <= INDEX_LAST;
  assign hinv_index = reg_addr[6:2];

  for (genvar level = 0; level < 3; level++) begin : g_hinv_block
    assign hinv_block[level] = reg_addr[9:7] == HINV_BLOCK + 3'(level);
  end

  assign hinv_hit = (|hinv_block) && hinv_index < 5'(HINV_WORDS);
  assign config_hit = (low_hit && low_index >= INDEX_ITER_LIMIT) || hinv_hit;
  assign ctrl_hit = low_block && low_index == INDEX_CTRL;
  assign mapped = low_hit || hinv_hit;

  // WRITE RULES
  logic       command_pending;
  logic       core_idle;
  logic       config_open;
  logic       single_command;
  logic       command_allowed;
  logic       command_write;
  logic [3:0] config_byte;
  logic       control_write;

  assign command_pending = cmd_toggle != cmd_seen;
  assign core_idle = !core_busy && !tpl_wait;
  assign config_open = !core_busy && !command_pending;

  assign single_command = reg_wstrb[0] && reg_wdata[2:0] inside {3'b001, 3'b010, 3'b100};

  always_comb begin
    if (reg_wdata[CMD_START]) begin
      command_allowed = core_ready && core_idle && !command_pending && tpl_valid;
    end else if (reg_wdata[CMD_TPL_LOAD]) begin
      command_allowed = core_ready && core_idle && !command_pending;
    end else begin
      command_allowed = core_ready;
    end
  end

  assign command_write = reg_write && ctrl_hit && single_command && command_allowed;
  assign config_byte = {4{reg_write && config_open}} & reg_wstrb;
  assign control_write = reg_write && reg_wstrb[0] && low_block;

  assign reg_error = ((reg_write || reg_read) && !mapped)
                  || (reg_write && config_hit && !config_open)
                  || (reg_write && ctrl_hit && !(single_command && command_allowed));

  // COMMANDS AND READY
  // Both cross to the core and reset synchronously, so they change together on a clock edge
  always_ff @(posedge clk_group[0]) begin
    if (!rst_n) begin
      cmd_toggle <= '0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
      if (command_write) begin
        cmd_toggle <= cmd_toggle ^ reg_wdata[2:0];
      end
    end
  end

  // INTERRUPTS
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_status_next;
  logic [2:0] irq_enable_next;
  logic [2:0] irq_clear;
  logic       not_converged_event;

  // Each event is high for two core cycles, which span exactly one edge of this clock,
  // so it is taken as a level. The converged bit is the sent record's until the next
  // START, which the core can take only after that edge.
  assign not_converged_event = done_event && !record_converged;
  assign irq_clear = (control_write && low_index == INDEX_IRQ_STATUS) ? reg_wdata[2:0] : 3'b000;
  assign irq_status_next = {not_converged_event, pkt_error_event, done_event} | (irq_status & ~irq_clear);
  assign irq_enable_next = (control_write && low_index == INDEX_IRQ_ENABLE) ? reg_wdata[2:0] : irq_enable;

  always_ff @(posedge clk_group[0] or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // CONFIGURATION ON GROUP 0
  // These registers reset synchronously through their byte loads. In reset every load is on
  // and the data is the reset value, so the reset costs nothing beyond the byte's clock gate.
  // Each byte lane is written from its own gated clock.
  // verilator lint_off MULTIDRIVEN
  logic [23:0]      iter_word;
  logic [7:0][31:0] group0_word;  // THRESH_A, THRESH_T, POSE_A to POSE_TY
  // verilator lint_on MULTIDRIVEN
  logic [7:0][31:0] group0_reset;
  logic [2:0]       iter_load;
  logic [7:0][3:0]  group0_load;

  assign group0_reset = {POSE_RESET, THRESH_T_RESET, THRESH_A_RESET};
  assign iter_load = {3{!rst_n}} | (config_byte[2:0] & {3{low_block && low_index == INDEX_ITER_LIMIT}});

  for (genvar word = 0; word < 8; word++) begin : g_group0_load
    assign group0_load[word] = {4{!rst_n}} | (config_byte & {4{low_block && low_index == INDEX_THRESH_A + 4'(word)}});
  end

  // Each byte lane has its own gate, since four gates take less area than a word's 32 load muxes
  for (genvar part = 0; part < 3; part++) begin : g_iter_gate
    logic byte_clk;

    vtt_clock_gate u_clock_gate (
      .clk         (clk_group[0]),
      .enable      (iter_load[part]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      iter_word[8*part +: 8] <= rst_n ? reg_wdata[8*part +: 8] : ITER_LIMIT_RESET[8*part +: 8];
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_group0_gate
    for (genvar part = 0; part < 4; part++) begin : g_byte
      logic byte_clk;

      vtt_clock_gate u_clock_gate (
        .clk         (clk_group[0]),
        .enable      (group0_load[word][part]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        group0_word[word][8*part +: 8] <= rst_n ? reg_wdata[8*part +: 8] : group0_reset[word][8*part +: 8];
      end
    end
  end

  for (genvar level = 0; level < 3; level++) begin : g_iter_out
    assign iter_limit[level] = iter_word[8*(2-level) +: 8];
  end

  assign thresh_a = group0_word[0];
  assign thresh_t = group0_word[1];
  assign pose = group0_word[7:2];

  // INVERSE HESSIANS
  logic [31:0] hinv_load_data;

  assign hinv_load_data = rst_n ? reg_wdata : '0;

  for (genvar level = 0; level < 3; level++) begin : g_hinv
    // verilator lint_off MULTIDRIVEN
    logic [HINV_WORDS-1:0][31:0] entry_word;
    // verilator lint_on MULTIDRIVEN
    logic [HINV_WORDS-1:0][3:0]  entry_load;

    for (genvar entry = 0; entry < HINV_WORDS; entry++) begin : g_load
      assign entry_load[entry] = {4{!rst_n}} | (config_byte & {4{hinv_block[level] && hinv_index == 5'(entry)}});

      for (genvar part = 0; part < 4; part++) begin : g_byte
        logic byte_clk;

        vtt_clock_gate u_clock_gate (
          .clk         (clk_group[level+1]),
          .enable      (entry_load[entry][part]),
          .test_enable (scan_en),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          entry_word[entry][8*part +: 8] <= hinv_load_data[8*part +: 8];
        end
      end
    end

    assign hinv[level] = entry_word;
  end

  // READ MUX
  logic [15:0][31:0] low_word;
  logic [31:0]       hinv_word;

  always_comb begin
    low_word = '0;
    low_word[INDEX_ID] = BLOCK_ID;
    low_word[INDEX_STATUS] = {28'd0, tpl_wait, !core_ready, tpl_valid, core_busy};
    low_word[INDEX_IRQ_STATUS] = {29'd0, irq_status};
    low_word[INDEX_IRQ_ENABLE] = {29'd0, irq_enable};
    low_word[INDEX_ITER_LIMIT] = {8'd0, iter_word};
    low_word[INDEX_THRESH_A +: 8] = group0_word;
  end

  // An AND-OR over the decoded words, which also gives 0 for the unused entries 21 to 31
  always_comb begin
    hinv_word = '0;
    for (int level = 0; level < 3; level++) begin
      for (int entry = 0; entry < HINV_WORDS; entry++) begin
        hinv_word |= hinv[level][entry] & {32{hinv_block[level] && hinv_index == 5'(entry)}};
      end
    end
  end

  assign reg_rdata = low_block ? low_word[low_index] : hinv_word;

endmodule
