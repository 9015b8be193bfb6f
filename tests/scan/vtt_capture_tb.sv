// Scan capture bench: loads every chain, lowers scan_en for one capture edge, raises it and unloads.
`timescale 1ns/1ps
module vtt_capture_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int RESET_CYCLES = 8;
  localparam realtime SHIFT_PERIOD = 10ns;
  localparam realtime CAPTURE_PERIOD = 40ns;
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

  // scan_mode puts the cfg tree on clk_core, so clk_cfg keeps running at its own rate and must not matter
  always #(CFG_HALF_PERIOD) clk_cfg = ~clk_cfg;

  // DELAYS
  initial begin
    string sdf_file;
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // CHAINS
  // One word a chain from the hand-off file: the group in bits 31:28, the length below.
  // Bit u of a chain is the flop that reaches scan_out after u shifts of its group.
  logic [31:0] chain_word [CHAINS];
  int          chain_group [CHAINS];
  int          chain_length [CHAINS];
  int          group_shifts = 0;
  bit          filler [CHAINS][MAX_LENGTH];
  bit          load_bits [CHAINS * MAX_LENGTH];
  logic        unload_bits [CHAINS * MAX_LENGTH];
  logic        reference_bits [CHAINS * MAX_LENGTH];

  // CLOCK
  // Each call gives a rising edge now and sets the next one an interval later. The pulse is as
  // wide as a shift pulse, or half the interval when that is shorter. The tester moves scan_en
  // as late after the edge as its budget allows.
  realtime next_edge = SHIFT_PERIOD;
  realtime se_delay;

  task automatic clock_edge(input realtime interval, input bit move = 1'b0, input logic value = 1'b0);
    realtime high;
    high = (interval < SHIFT_PERIOD) ? interval / 2 : SHIFT_PERIOD / 2;
    next_edge = $realtime + interval;
    clk_core = 1'b1;
    if (move) begin
      fork
        begin
          #(se_delay);
          scan_en = value;
        end
      join_none
    end
    #(high);
    clk_core = 1'b0;
  endtask

  task automatic wait_edge;
    #(next_edge - $realtime);
  endtask

  // SHIFT
  // Edge e clocks group e mod 4 as the ring turns. On load, a chain's bits go in after the filler
  // that its shorter length leaves; on unload, scan_out is sampled just before each edge of the
  // chain's group. The last load edge is followed by the capture edge and drops scan_en.
  task automatic shift(input bit unload, input realtime capture_gap = SHIFT_PERIOD);
    for (int edge_index = 0; edge_index < GROUPS * group_shifts; edge_index++) begin
      int group;
      int shift_index;
      group = edge_index % GROUPS;
      shift_index = edge_index / GROUPS;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        if (chain_group[chain] != group) begin
          continue;
        end
        bit_index = shift_index - (group_shifts - chain_length[chain]);
        if (unload) begin
          scan_in[chain] = 1'b0;
        end else begin
          scan_in[chain] = (bit_index >= 0) ? load_bits[chain * MAX_LENGTH + bit_index] : filler[chain][shift_index];
        end
      end
      wait_edge();
      if (unload) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_group[chain] == group && shift_index < chain_length[chain]) begin
            unload_bits[chain * MAX_LENGTH + shift_index] = scan_out[chain];
          end
        end
      end
      if (!unload && edge_index == GROUPS * group_shifts - 1) begin
        clock_edge(capture_gap, 1'b1, 1'b0);
      end else begin
        clock_edge(SHIFT_PERIOD);
      end
    end
  endtask

  initial begin
    string   chains_file;
    string   unload_file;
    string   reference_file;
    int      seed;
    realtime se_gap;
    realtime capture_gap;
    bit      compare;
    int      unloaded;
    int      unknown;
    int      changed;
    int      compared;
    int      mismatches;
    int      unknown_mismatches;
    int      skipped;
    int      errors;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "BENCH FAIL no +chains=FILE");
    end
    if (!$value$plusargs("se_gap_ns=%f", se_gap) || !$value$plusargs("se_delay_ns=%f", se_delay)) begin
      $fatal(1, "BENCH FAIL +se_gap_ns and +se_delay_ns are both needed");
    end
    // The capture edge follows the last load edge by the capture period unless +capture_ns
    // says otherwise, and never by less than the gap
    if (!$value$plusargs("capture_ns=%f", capture_gap)) begin
      capture_gap = CAPTURE_PERIOD;
    end
    if (se_gap > capture_gap) begin
      capture_gap = se_gap;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    compare = $value$plusargs("unload_ref=%s", reference_file);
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
      group_shifts = (chain_length[chain] > group_shifts) ? chain_length[chain] : group_shifts;
    end

    // STIMULUS
    // Drawn before time starts, so every gap sees the same load and functional inputs
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        load_bits[chain * MAX_LENGTH + bit_index] = 1'($urandom);
        filler[chain][bit_index] = 1'($urandom);
        unload_bits[chain * MAX_LENGTH + bit_index] = 1'bz;
        reference_bits[chain * MAX_LENGTH + bit_index] = 1'bz;
      end
    end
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
    if (compare) begin
      $readmemb(reference_file, reference_bits);
    end

    // RESET
    // The ring starts on group 0 when the core reset ends and holds while scan_en is low
    repeat (RESET_CYCLES) begin
      wait_edge();
      clock_edge(SHIFT_PERIOD);
    end
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (2) begin
      wait_edge();
      clock_edge(SHIFT_PERIOD);
    end
    // One spare shift period lets scan_en settle before the first load edge
    scan_en = 1'b1;
    next_edge += SHIFT_PERIOD;

    // LOAD
    shift(1'b0, capture_gap);

    // CAPTURE
    wait_edge();
    $display("capture edge at %0.3f ns, %0.3f ns after the last load edge and %0.3f ns before the first unload edge",
             $realtime, capture_gap, se_gap);
    $display("scan_en changes %0.3f ns after the edge before it", se_delay);
    clock_edge(se_gap, 1'b1, 1'b1);

    // UNLOAD
    shift(1'b1);

    // RESULT
    unloaded = 0;
    unknown = 0;
    changed = 0;
    compared = 0;
    mismatches = 0;
    unknown_mismatches = 0;
    skipped = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_mismatches;
      chain_mismatches = 0;
      for (int bit_index = 0; bit_index < chain_length[chain]; bit_index++) begin
        int   index;
        logic value;
        logic expected;
        index = chain * MAX_LENGTH + bit_index;
        value = unload_bits[index];
        expected = reference_bits[index];
        unloaded++;
        if ($isunknown(value)) begin
          unknown++;
        end else if (value !== logic'(load_bits[index])) begin
          changed++;
        end
        if (!compare) begin
          continue;
        end
        if ($isunknown(expected)) begin
          skipped++;
          continue;
        end
        compared++;
        if (value !== expected) begin
          chain_mismatches++;
          if ($isunknown(value)) begin
            unknown_mismatches++;
          end
          if (mismatches + chain_mismatches <= 10) begin
            $display("BENCH FAIL chain %0d bit %0d: unload %b, reference %b", chain, bit_index, value, expected);
          end
        end
      end
      mismatches += chain_mismatches;
      $display("chain %0d: group %0d, %0d flops, %0d mismatches", chain, chain_group[chain], chain_length[chain],
               chain_mismatches);
    end

    $display("unload: %0d bits, %0d x, %0d changed by the capture", unloaded, unknown, changed);
    if ($value$plusargs("unload_out=%s", unload_file)) begin
      $writememb(unload_file, unload_bits);
    end
    if (changed == 0) begin
      $display("BENCH FAIL the capture changed no flop");
      errors++;
    end
    if (compare) begin
      $display("compare: %0d bits compared, %0d mismatches (%0d of them x), %0d not compared where the reference is x",
               compared, mismatches, unknown_mismatches, skipped);
      if (compared == 0) begin
        $display("BENCH FAIL no bit of %s was known", reference_file);
        errors++;
      end
      errors += mismatches;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
