module ncc_miter
  import vtt_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic                  tpl_write,
  input logic [4:0]            tpl_index,
  input logic [15:0]           tpl_pixels,
  input logic                  start,
  input logic [5:0][31:0]      pose,
  input logic [3:0][63:0]      bank_read_data
);

  // BOTH DESIGNS
  logic [3:0]        clean_read,       mutant_read;
  logic [3:0][8:0]   clean_read_addr,  mutant_read_addr;
  logic              clean_done,       mutant_done;
  logic              clean_peak_valid, mutant_peak_valid;
  logic signed [4:0] clean_peak_dx,    mutant_peak_dx;
  logic signed [4:0] clean_peak_dy,    mutant_peak_dy;
  logic [31:0]       clean_peak_num,   mutant_peak_num;
  logic [31:0]       clean_peak_var,   mutant_peak_var;

  vtt_ncc u_clean (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tpl_write      (tpl_write),
    .tpl_index      (tpl_index),
    .tpl_pixels     (tpl_pixels),
    .start          (start),
    .pose           (pose),
    .bank_read      (clean_read),
    .bank_read_addr (clean_read_addr),
    .bank_read_data (bank_read_data),
    .done           (clean_done),
    .peak_valid     (clean_peak_valid),
    .peak_dx        (clean_peak_dx),
    .peak_dy        (clean_peak_dy),
    .peak_num       (clean_peak_num),
    .peak_var       (clean_peak_var)
  );

  vtt_ncc_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tpl_write      (tpl_write),
    .tpl_index      (tpl_index),
    .tpl_pixels     (tpl_pixels),
    .start          (start),
    .pose           (pose),
    .bank_read      (mutant_read),
    .bank_read_addr (mutant_read_addr),
    .bank_read_data (bank_read_data),
    .done           (mutant_done),
    .peak_valid     (mutant_peak_valid),
    .peak_dx        (mutant_peak_dx),
    .peak_dy        (mutant_peak_dy),
    .peak_num       (mutant_peak_num),
    .peak_var       (mutant_peak_var)
  );

  // PORTS
  always_comb begin
    a_port_read: assert (clean_read == mutant_read);
    a_port_read_addr: assert (clean_read_addr == mutant_read_addr);
    a_port_done: assert (clean_done == mutant_done);
    a_port_peak_valid: assert (clean_peak_valid == mutant_peak_valid);
    a_port_peak_dx: assert (clean_peak_dx == mutant_peak_dx);
    a_port_peak_dy: assert (clean_peak_dy == mutant_peak_dy);
    a_port_peak_num: assert (clean_peak_num == mutant_peak_num);
    a_port_peak_var: assert (clean_peak_var == mutant_peak_var);
  end

  // INVARIANT
  // The mutant's start gate opens on init alone. init leaves 0 only with a start, which also
  // sets running and clears released, and it returns to 0 two cycles later, long before the
  // last release can clear running.
  always_comb begin
    a_init_running: assert (u_clean.init == '0 || u_clean.running);
  end

endmodule
