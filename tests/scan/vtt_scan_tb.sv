// Scan shift bench: loads and unloads every chain of a netlist under the rotating group clocks.
`timescale 1ns/1ps
module vtt_scan_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int PASSES = 3;          // two patterns in, both out, the third only pushes
  localparam int RESET_CYCLES = 8;
  localparam realtime CFG_HALF_PERIOD = 7.3ns; // unrelated to clk_core, so its edges sweep the core cycle

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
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
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vtt dut (.*);

  // Shift runs at 100 MHz
  always #5 clk_core = ~clk_core;

  // scan_mode puts the cfg tree on clk_core, so clk_cfg keeps running at its own rate and must not matter
  always #(CFG_HALF_PERIOD) clk_cfg = ~clk_cfg;

  // DELAYS
  // The routed netlist runs with the delays of its layout, written as SDF
  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // SRAMS IN SHIFT
  // No memory may start an access while scan_en is high. An access starts on A_CLK with
  // A_MEN high, or on A_BIST_CLK when A_BIST_EN and A_BIST_MEN are high, so from the first
  // clk_core edge after scan_en rises until it falls all three enables must be low and
  // both clocks low and still. The half cycle before that edge is left to the scan_en tree.
  localparam int SRAMS = 10;
  localparam string SRAM_NAMES [SRAMS] = '{
    "g_lane[0].u_lane.g_bank[0].u_sram.u_mem",
    "g_lane[0].u_lane.g_bank[1].u_sram.u_mem",
    "g_lane[0].u_lane.g_bank[2].u_sram.u_mem",
    "g_lane[0].u_lane.g_bank[3].u_sram.u_mem",
    "g_lane[0].u_lane.u_template.u_mem",
    "g_lane[1].u_lane.g_bank[0].u_sram.u_mem",
    "g_lane[1].u_lane.g_bank[1].u_sram.u_mem",
    "g_lane[1].u_lane.g_bank[2].u_sram.u_mem",
    "g_lane[1].u_lane.g_bank[3].u_sram.u_mem",
    "g_lane[1].u_lane.u_template.u_mem"
  };
  localparam string ENABLE_PINS [3] = '{"A_MEN", "A_BIST_EN", "A_BIST_MEN"};
  localparam string CLOCK_PINS [2] = '{"A_CLK", "A_BIST_CLK"};

  logic [SRAMS-1:0][2:0] sram_enable;
  logic [SRAMS-1:0][1:0] sram_clock;
  bit   [SRAMS-1:0][2:0] enable_reported = '0;
  bit   [SRAMS-1:0][1:0] clock_reported = '0;
  bit                    sram_window = 1'b0;
  int                    sram_enable_samples = 0;
  int                    sram_clock_samples = 0;
  int                    sram_faults = 0;

  // The macros are reached by their instance names in the flat netlist
`define VTT_SRAM(index, name) \
  assign sram_enable[index] = {dut.name .A_BIST_MEN, dut.name .A_BIST_EN, dut.name .A_MEN}; \
  assign sram_clock[index] = {dut.name .A_BIST_CLK, dut.name .A_CLK};
  `VTT_SRAM(0, \g_lane[0].u_lane.g_bank[0].u_sram.u_mem )
  `VTT_SRAM(1, \g_lane[0].u_lane.g_bank[1].u_sram.u_mem )
  `VTT_SRAM(2, \g_lane[0].u_lane.g_bank[2].u_sram.u_mem )
  `VTT_SRAM(3, \g_lane[0].u_lane.g_bank[3].u_sram.u_mem )
  `VTT_SRAM(4, \g_lane[0].u_lane.u_template.u_mem )
  `VTT_SRAM(5, \g_lane[1].u_lane.g_bank[0].u_sram.u_mem )
  `VTT_SRAM(6, \g_lane[1].u_lane.g_bank[1].u_sram.u_mem )
  `VTT_SRAM(7, \g_lane[1].u_lane.g_bank[2].u_sram.u_mem )
  `VTT_SRAM(8, \g_lane[1].u_lane.g_bank[3].u_sram.u_mem )
  `VTT_SRAM(9, \g_lane[1].u_lane.u_template.u_mem )
`undef VTT_SRAM

  always @(posedge clk_core or negedge scan_en) begin
    sram_window <= scan_en;
  end

  function automatic void sram_fault(int sram, string kind, string pin, logic value, bit first);
    sram_faults++;
    if (first) begin
      $display("BENCH FAIL SRAM %s in shift at %0.3f ns: %s %s is %b", kind, $realtime, SRAM_NAMES[sram], pin, value);
    end
  endfunction

  function automatic void sram_check(int sram);
    for (int pin = 0; pin < 3; pin++) begin
      if (sram_enable[sram][pin] !== 1'b0) begin
        sram_fault(sram, "enable", ENABLE_PINS[pin], sram_enable[sram][pin], !enable_reported[sram][pin]);
        enable_reported[sram][pin] = 1'b1;
      end
    end
    for (int pin = 0; pin < 2; pin++) begin
      if (sram_clock[sram][pin] !== 1'b0) begin
        sram_fault(sram, "clock", CLOCK_PINS[pin], sram_clock[sram][pin], !clock_reported[sram][pin]);
        clock_reported[sram][pin] = 1'b1;
      end
    end
  endfunction

  // Sampled at both clk_core edges, and checked again whenever a pin moves in between
  always @(clk_core) begin
    if (sram_window) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        sram_check(sram);
      end
      sram_enable_samples += 3 * SRAMS;
      sram_clock_samples += 2 * SRAMS;
    end
  end

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram_watch
    always @(sram_enable[sram] or sram_clock[sram]) begin
      if (sram_window) begin
        sram_check(sram);
      end
    end
  end

  // CHAINS
  // One word a chain from the hand-off file: the group in bits 31:28, the length below
  logic [31:0] chain_word [CHAINS];
  int          chain_group [CHAINS];
  int          chain_length [CHAINS];
  bit          stream [CHAINS][PASSES * MAX_LENGTH];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          shifts [GROUPS];
  int          errors = 0;
  int          edges = 0;
  bit          shifting = 1'b0;
  int          input_changes = 0;

  // FUNCTIONAL INPUTS
  // Every scan flop selects its scan input in shift, so the functional inputs take new random values once a core
  // cycle, at a random point of it, and the chains must still unload exactly what was loaded
  always @(posedge clk_core) begin
    if (shifting) begin
      #($urandom_range(9900, 100) * 1ps);
      pix_tvalid = 1'($urandom);
      pix_tdata = {$urandom, $urandom};
      pix_tlast = 1'($urandom);
      cfg_awvalid = 1'($urandom);
      cfg_awaddr = 10'($urandom);
      cfg_awprot = 3'($urandom);
      cfg_wvalid = 1'($urandom);
      cfg_wdata = $urandom;
      cfg_wstrb = 4'($urandom);
      cfg_bready = 1'($urandom);
      cfg_arvalid = 1'($urandom);
      cfg_araddr = 10'($urandom);
      cfg_arprot = 3'($urandom);
      cfg_rready = 1'($urandom);
      res_tready = 1'($urandom);
      input_changes++;
    end
  end

  initial begin
    string chains_file;
    int    seed;
    int    group_edges;
    int    total;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "BENCH FAIL no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(chains_file, chain_word);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain])) begin
        $fatal(1, "BENCH FAIL chain %0d missing from %s", chain, chains_file);
      end
      chain_group[chain] = int'(chain_word[chain][31:28]);
      chain_length[chain] = int'(chain_word[chain][27:0]);
      if (chain_group[chain] >= GROUPS || chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "BENCH FAIL chain %0d: group %0d, length %0d", chain, chain_group[chain], chain_length[chain]);
      end
      for (int bit_index = 0; bit_index < PASSES * chain_length[chain]; bit_index++) begin
        stream[chain][bit_index] = 1'($urandom);
      end
    end

    // The ring starts on group 0 when the core reset ends, and scan_mode takes the reset
    // ports past both synchronizers
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (2) @(negedge clk_core);
    scan_en = 1'b1;
    shifting = 1'b1;

    // SHIFT
    // Edge e clocks group e mod 4. Before each edge of its group a chain's output is
    // compared with the bit that went in one chain length earlier, and its next bit is set.
    group_edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      group_edges = (PASSES * chain_length[chain] > group_edges) ? PASSES * chain_length[chain] : group_edges;
    end
    for (int edge_index = 0; edge_index < GROUPS * group_edges; edge_index++) begin
      int group;
      int shift;
      group = edge_index % GROUPS;
      shift = shifts[group];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_group[chain] != group) begin
          continue;
        end
        if (shift >= chain_length[chain] && shift < PASSES * chain_length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][shift - chain_length[chain]]) begin
            mismatches[chain]++;
            if (errors < 10) begin
              $display("BENCH FAIL chain %0d shift %0d: scan_out %b, expected %b", chain, shift,
                       scan_out[chain], stream[chain][shift - chain_length[chain]]);
            end
            errors++;
          end
        end
        scan_in[chain] = (shift < PASSES * chain_length[chain]) ? stream[chain][shift] : 1'b0;
      end
      @(posedge clk_core);
      shifts[group]++;
      edges++;
      @(negedge clk_core);
    end

    shifting = 1'b0;

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: group %0d, %0d flops, %0d bits compared, %0d mismatches", chain, chain_group[chain],
               chain_length[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != (PASSES - 1) * chain_length[chain]) begin
        $display("BENCH FAIL chain %0d compared %0d bits", chain, compared[chain]);
        errors++;
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain];
    end
    $display("%0d shift edges, %0.1f us, %0d bits compared, functional inputs changed %0d times", edges,
             $realtime / 1000.0, total, input_changes);
    if (input_changes < edges - 1) begin
      $display("BENCH FAIL functional inputs changed %0d times in %0d edges", input_changes, edges);
      errors++;
    end
    $display("SRAMs over %0d shift edges: %0d memories, %0d enable and %0d clock samples, %0d faults", edges,
             SRAMS, sram_enable_samples, sram_clock_samples, sram_faults);
    if (sram_enable_samples < 3 * SRAMS * edges || sram_clock_samples < 2 * SRAMS * edges) begin
      $display("BENCH FAIL SRAM pins sampled less than once a shift edge");
      errors++;
    end
    errors += sram_faults;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
