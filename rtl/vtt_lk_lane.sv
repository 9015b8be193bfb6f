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
  logic [4:0]      select_a1;
  logic [7:0]      fx_a1;
  logic [7:0]      fy_a1;

  vtt_lk_address #(
    .LANE (LANE)
  ) u_address (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .start         (start),
    .level         (level),
    .pose          (pose),
    .sample_valid  (valid[1]),
    .sample_inside (kept[1]),
    .read          (lane_read),
    .read_addr     (lane_read_addr),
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
  // come from A1 flops. The capture flops take A_DOUT with nothing in between and run on the
  // lane clock, because the NCC search reads through them while the lane is idle. The SRAMs'
  // own clock gates hang from memory_clk, ahead of the shift-group gates, so that the scan
  // step can deal every lane flop to any group without a macro clock below a group gate.
  logic [3:0][63:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       enable;
    logic [8:0] addr;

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

    always_ff @(posedge clk) begin
      bank_read_data[b] <= bank_data[b];
    end
  end

  // TEMPLATE BANK
  // The template word is read two cycles after the window words, so that it arrives at B2,
  // where T is needed. Each word holds the entries of two samples and is read once.
  logic [9:0]  tpl_entry;
  logic        tpl_read;
  logic [8:0]  tpl_read_addr;
  logic [63:0] tpl_rdata;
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
    tpl_capture <= tpl_rdata;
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

endmodule
