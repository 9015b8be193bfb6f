module lk_address_miter
  import vtt_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             advance,
  input logic             busy,
  input logic             start,
  input logic [1:0]       level,
  input logic [5:0][31:0] pose
);

  // UNIT CLOCK
  // The lane gates the unit's clock and runs the held bits on its own clock. Here the gate
  // takes any enable, so that every pattern of stopped cycles is covered.
  logic unit_clk;

  vtt_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // BOTH DESIGNS
  logic            clean_valid,  mutant_valid;
  logic            clean_inside, mutant_inside;
  logic [3:0]      clean_read,   mutant_read;
  logic [3:0][8:0] clean_addr,   mutant_addr;
  logic [3:0][8:0] clean_sample, mutant_sample;
  logic [4:0]      clean_select, mutant_select;
  logic [7:0]      clean_fx,     mutant_fx;
  logic [7:0]      clean_fy,     mutant_fy;

  vtt_lk_address #(
    .LANE (1)
  ) u_clean (
    .clk           (unit_clk),
    .lane_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .busy          (busy),
    .start         (start),
    .level         (level),
    .pose          (pose),
    .sample_valid  (clean_valid),
    .sample_inside (clean_inside),
    .read          (clean_read),
    .read_addr     (clean_addr),
    .sample_addr   (clean_sample),
    .select        (clean_select),
    .fx            (clean_fx),
    .fy            (clean_fy)
  );

  vtt_lk_address_mutant #(
    .LANE (1)
  ) u_mutant (
    .clk           (unit_clk),
    .lane_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .busy          (busy),
    .start         (start),
    .level         (level),
    .pose          (pose),
    .sample_valid  (mutant_valid),
    .sample_inside (mutant_inside),
    .read          (mutant_read),
    .read_addr     (mutant_addr),
    .sample_addr   (mutant_sample),
    .select        (mutant_select),
    .fx            (mutant_fx),
    .fy            (mutant_fy)
  );

  // PORTS
  always_comb begin
    a_port_valid: assert (clean_valid == mutant_valid);
    a_port_inside: assert (clean_inside == mutant_inside);
    a_port_read: assert (clean_read == mutant_read);
    a_port_addr: assert (clean_addr == mutant_addr);
    a_port_sample: assert (clean_sample == mutant_sample);
    a_port_select: assert (clean_select == mutant_select);
    a_port_fx: assert (clean_fx == mutant_fx);
    a_port_fy: assert (clean_fy == mutant_fy);
  end

  // STATE
  // The mutant sees its column count with bit 1 inverted. While a row is walked, the count it
  // sees matches the clean one in bits 4:2, and its low two bits are the clean ones negated
  // modulo 4, so both reach 0 in the same cycle.
  logic [4:0] seen;
  logic [1:0] negated;

  assign seen = u_mutant.column ^ 5'd2;
  assign negated = 2'd0 - u_clean.column[1:0];

  always_comb begin
    a_state_run: assert (u_clean.run == u_mutant.run);
    a_state_level: assert (u_clean.lvl == u_mutant.lvl);
    a_state_rows: assert (u_clean.rows_left == u_mutant.rows_left);
    a_state_x: assert (u_clean.x == u_mutant.x && u_clean.row_x == u_mutant.row_x);
    a_state_y: assert (u_clean.y == u_mutant.y && u_clean.row_y == u_mutant.row_y);
    a_state_column: assert (!u_clean.run || (seen[4:2] == u_clean.column[4:2] && seen[1:0] == negated));
    a_state_held: assert (u_clean.held == u_mutant.held);
    a_state_read_addr: assert (u_clean.g_read_addr[0].last_addr == u_mutant.g_read_addr[0].last_addr
                            && u_clean.g_read_addr[1].last_addr == u_mutant.g_read_addr[1].last_addr
                            && u_clean.g_read_addr[2].last_addr == u_mutant.g_read_addr[2].last_addr
                            && u_clean.g_read_addr[3].last_addr == u_mutant.g_read_addr[3].last_addr);
  end

endmodule
