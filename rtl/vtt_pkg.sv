// Sizes, formats and register addresses shared by the tracker's units.
package vtt_pkg;

  // LANES
  parameter int LANES = 2;

  // PYRAMID AND TEMPLATE
  parameter int WIN_SIZE = 96;
  parameter int TPL_SIZE = 32;
  parameter int WIN_BEATS = 1152;
  parameter int TPL_BEATS = 672;
  parameter int TPL_L1_BEAT = 512;
  parameter int TPL_L2_BEAT = 640;

  // BANK MAP
  parameter int WIN_BASE_L1 = 288;
  parameter int WIN_BASE_L2 = 360;
  parameter int TPL_BASE_L1 = 256;
  parameter int TPL_BASE_L2 = 320;

  // NCC SEARCH
  parameter int NCC_RANGE = 8;
  parameter int NCC_COLUMNS = 4;

  // CONVERGENCE
  // An iteration may pass the convergence test only if it used at least a
  // quarter of its level's template samples (specification, Level sequence).
  parameter int MIN_USED_SHARE = 4;

  function automatic int level_samples(int level);
    return (TPL_SIZE >> level) * (TPL_SIZE >> level);
  endfunction

  function automatic int min_used_samples(int level);
    return level_samples(level) / MIN_USED_SHARE;
  endfunction

  // RESULT RECORD
  parameter int RECORD_WORDS = 11;

  // REGISTER MAP
  parameter logic [9:0] ADDR_ID = 10'h000;
  parameter logic [9:0] ADDR_CTRL = 10'h004;
  parameter logic [9:0] ADDR_STATUS = 10'h008;
  parameter logic [9:0] ADDR_IRQ_STATUS = 10'h00C;
  parameter logic [9:0] ADDR_IRQ_ENABLE = 10'h010;
  parameter logic [9:0] ADDR_ITER_LIMIT = 10'h014;
  parameter logic [9:0] ADDR_THRESH_A = 10'h018;
  parameter logic [9:0] ADDR_THRESH_T = 10'h01C;
  parameter logic [9:0] ADDR_POSE = 10'h020;
  parameter logic [9:0] ADDR_HINV = 10'h100;
  parameter logic [31:0] BLOCK_ID = 32'h5654_0003;

  // COMMANDS
  parameter int CMD_START = 0;
  parameter int CMD_TPL_LOAD = 1;
  parameter int CMD_ABORT = 2;

  // PIXEL INPUT MODES
  typedef enum logic [1:0] {
    PIX_NONE = 2'd0,
    PIX_TEMPLATE = 2'd1,
    PIX_WINDOW = 2'd2
  } pix_mode_t;

  // First and last template row of a lane at a level
  function automatic int lane_first_row(int lane, int level);
    return (lane * (TPL_SIZE >> level)) / LANES;
  endfunction

  function automatic int lane_rows(int lane, int level);
    return ((lane + 1) * (TPL_SIZE >> level)) / LANES - lane_first_row(lane, level);
  endfunction

endpackage
