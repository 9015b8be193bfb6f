// One Lucas-Kanade lane: window and template banks, sample pipeline and six sums.
module vtt_lk_lane
  import vtt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   memory_clk,    // clk_core ahead of the group gates
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             bank_write,
  input  logic [3:0][8:0]        bank_write_addr,
  input  logic [3:0][63:0]       bank_write_data,
  input  logic                   tpl_write,
  input  logic [8:0]             tpl_addr,
  input  logic [63:0]            tpl_data,
  input  logic [3:0]             ext_read,
  input  logic [3:0][8:0]        ext_read_addr,
  output logic [3:0][63:0]       bank_read_data,
  input  logic [1:0]             level,
  input  logic                   start,
  input  logic [5:0][31:0]       pose,
  output logic                   done,
  output logic [5:0][39:0]       sums,
  output logic [10:0]            dropped
);

  // CONTROL
  // Stage k of valid and kept is the sample k cycles after A0 (1 = A1, 3 = C, 8 = P). busy and
  // done stay on the free clock, because busy holds the gate open.
  logic       busy;
  logic       datapath_clk;
  logic [8:1] valid;
  logic [8:1] kept;
  logic       finish;

  assign finish = valid[8] && !valid[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  vtt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // A0 AND A1
  logic [3:0]      lane_read;
  logic [3:0][8:0] lane_read_addr;
  logic [3:0][8:0] sample_addr;
  logic [4:0]      select_a1;
  logic [7:0]      fx_a1;
  logic [7:0]      fy_a1;

  vtt_lk_address #(
    .LANE (LANE)
  ) u_address (
    .clk           (datapath_clk),
    .lane_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .busy          (busy),
    .start         (start),
    .level         (level),
    .pose          (pose),
    .sample_valid  (valid[1]),
    .sample_inside (kept[1]),
    .read          (lane_read),
    .read_addr     (lane_read_addr),
    .sample_addr   (sample_addr),
    .select        (select_a1),
    .fx            (fx_a1),
    .fy            (fy_a1)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[8:2] <= '0;
      kept[8:2] <= '0;
    end else begin
      valid[8:2] <= valid[7:1];
      kept[8:2] <= kept[7:1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      dropped <= '0;
    end else if (valid[1] && !kept[1]) begin
      dropped <= dropped + 11'd1;
    end
  end

  // SIDE PIPELINE TO C
  logic [4:0] select_m;
  logic [7:0] fx_m;
  logic [7:0] fy_m;
  logic [4:0] select_c;
  logic [7:0] fx_c;
  logic [7:0] fy_c;

  always_ff @(posedge datapath_clk) begin
    select_m <= select_a1;
    fx_m <= fx_a1;
    fy_m <= fy_a1;
    select_c <= select_m;
    fx_c <= fx_m;
    fy_c <= fy_m;
  end

  // WINDOW BANKS
  // Reads from outside and writes reach the pins in their own cycle, so only the lane's reads
  // come from A1 flops. The capture flops take A_DOUT with nothing in between, because these are
  // among the worst setup paths. Their gate opens only in the cycle after a read, so a word
  // stays there until the bank's next read, for the lane's skipped reads and for the NCC search,
  // which reads lane 0's banks while the lane is idle. The SRAMs' own clock gates hang from
  // memory_clk, ahead of the shift-group gates, so that the scan step can deal every lane flop
  // to any group without a macro clock below a group gate.
  logic [3:0][63:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        enable;
    logic [8:0]  addr;
    logic        loaded;
    logic        capture_clk;
    logic [63:0] captured;

    assign enable = lane_read[b] || ext_read[b] || bank_write[b];
    assign addr = lane_read[b] ? lane_read_addr[b] : bank_write[b] ? bank_write_addr[b] : ext_read_addr[b];

    vtt_sram u_sram (
      .clk     (memory_clk),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (bank_write[b]),
      .addr    (addr),
      .wdata   (bank_write_data[b]),
      .rdata   (bank_data[b])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded <= 1'b0;
      end else begin
        loaded <= enable && !bank_write[b];
      end
    end

    vtt_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (loaded),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= bank_data[b];
    end

    assign bank_read_data[b] = captured;
  end

  // TEMPLATE BANK
  // The template word is read two cycles after the window words, so that it arrives at B2,
  // where T is needed. Each word holds the entries of two samples and is read once, and the
  // capture flops keep it for the odd sample.
  logic [9:0]  tpl_entry;
  logic        tpl_read;
  logic [8:0]  tpl_read_addr;
  logic [63:0] tpl_rdata;
  logic        tpl_loaded;
  logic        tpl_capture_clk;
  logic [63:0] tpl_capture;
  logic [5:3]  tpl_odd;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      case (level)
        2'd1: tpl_entry <= 10'(TPL_BASE_L1 * 2);
        2'd2: tpl_entry <= 10'(TPL_BASE_L2 * 2);
        default: tpl_entry <= 10'd0;
      endcase
    end else if (valid[2]) begin
      tpl_entry <= tpl_entry + 10'd1;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_read <= 1'b0;
    end else begin
      tpl_read <= valid[2] && !tpl_entry[0];
    end
  end

  always_ff @(posedge datapath_clk) begin
    tpl_read_addr <= tpl_entry[9:1];
    tpl_odd <= {tpl_odd[4:3], tpl_entry[0]};
  end

  vtt_sram u_template (
    .clk     (memory_clk),
    .scan_en (scan_en),
    .enable  (tpl_read || tpl_write),
    .write   (tpl_write),
    .addr    (tpl_read ? tpl_read_addr : tpl_addr),
    .wdata   (tpl_data),
    .rdata   (tpl_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_loaded <= 1'b0;
    end else begin
      tpl_loaded <= tpl_read && !tpl_write;
    end
  end

  vtt_clock_gate u_template_capture_gate (
    .clk         (clk),
    .enable      (tpl_loaded),
    .test_enable (scan_en),
    .gated_clk   (tpl_capture_clk)
  );

  always_ff @(posedge tpl_capture_clk) begin
    tpl_capture <= tpl_rdata;
  end

  // SAMPLE DATAPATH
  vtt_lk_sample #(
    .LANE (LANE)
  ) u_sample (
    .clk       (datapath_clk),
    .start     (start),
    .level     (level),
    .words     (bank_read_data),
    .select    (select_c),
    .fx        (fx_c),
    .fy        (fy_c),
    .entries   (tpl_capture),
    .entry_odd (tpl_odd[5]),
    .step_e    (valid[7]),
    .add_e     (kept[7]),
    .add_p     (kept[8]),
    .sums      (sums)
  );

  // ASSERTIONS
  a_idle_ports: assert property (@(posedge clk) disable iff (!rst_n)
    !busy || (!(|bank_write) && !tpl_write && !(|ext_read)));
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(|(lane_read & (bank_write | ext_read))) && !(|(bank_write & ext_read)) && !(tpl_read && tpl_write));
  a_start_idle: assert property (@(posedge clk) disable iff (!rst_n) !start || !busy);

  // Held words
  // Each bank's last access at the pins, by anyone, and the word captured after its last read.
  // A sample that uses a bank's word without reading it must find, in its A1 cycle, a read of
  // its own address as that last access, and at C the word of that read in the capture flops.
  for (genvar b = 0; b < 4; b++) begin : g_held_check
    logic        last_read;
    logic [8:0]  last_addr;
    logic [63:0] last_word;
    logic [2:1]  reusable;  // M, C
    logic [2:1]  fetched;
    logic        used;

    always_ff @(posedge clk) begin
      if (g_bank[b].enable) begin
        last_read <= !bank_write[b];
        last_addr <= g_bank[b].addr;
      end
      if (g_bank[b].loaded) begin
        last_word <= bank_data[b];
      end
      reusable <= {reusable[1], !g_bank[b].enable && last_read && last_addr == sample_addr[b]};
      fetched <= {fetched[1], lane_read[b]};
    end

    assign used = kept[3] && (select_c[3] == 1'(b % 2) || select_c[2:0] == 3'd7);

    a_held_word: assert property (@(posedge clk) disable iff (!rst_n)
      !used || fetched[2] || (reusable[2] && last_word == bank_read_data[b]));
  end

endmodule
