module idle_read_check
  import vtt_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,

  // LANE 0
  input logic [3:0]            bank_write,
  input logic [3:0][8:0]       bank_write_addr,
  input logic [3:0][63:0]      bank_write_data,
  input logic                  tpl_write,
  input logic [8:0]            tpl_addr,
  input logic [63:0]           tpl_data,
  input logic [1:0]            level,
  input logic                  lk_start,
  input logic [5:0][31:0]      pose,

  // NCC SEARCH
  input logic                  ncc_tpl_write,
  input logic [4:0]            ncc_tpl_index,
  input logic [15:0]           ncc_tpl_pixels,
  input logic                  ncc_start,
  input logic [5:0][31:0]      cfg_pose,

  // SRAM WORDS
  // The word at the address of each SRAM of the lane (banks 0 to 3, template), driven into the
  // SRAM models by the proof script
  input logic [4:0][63:0]      memory_word
);

  logic [3:0]       ncc_read;
  logic [3:0][8:0]  ncc_read_addr;
  logic [3:0][63:0] read_data;
  logic             lane_done;
  logic [5:0][39:0] sums;
  logic [10:0]      dropped;
  logic             ncc_done;
  logic             peak_valid;
  logic [4:0]       peak_dx;
  logic [4:0]       peak_dy;
  logic [31:0]      peak_num;
  logic [31:0]      peak_var;

  vtt_lk_lane #(
    .LANE (0)
  ) u_lane (
    .clk             (clk),
    .memory_clk      (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .tpl_write       (tpl_write),
    .tpl_addr        (tpl_addr),
    .tpl_data        (tpl_data),
    .ext_read        (ncc_read),
    .ext_read_addr   (ncc_read_addr),
    .bank_read_data  (read_data),
    .level           (level),
    .start           (lk_start),
    .pose            (pose),
    .done            (lane_done),
    .sums            (sums),
    .dropped         (dropped)
  );

  vtt_ncc u_ncc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .tpl_write      (ncc_tpl_write),
    .tpl_index      (ncc_tpl_index),
    .tpl_pixels     (ncc_tpl_pixels),
    .start          (ncc_start),
    .pose           (cfg_pose),
    .bank_read      (ncc_read),
    .bank_read_addr (ncc_read_addr),
    .bank_read_data (read_data),
    .done           (ncc_done),
    .peak_valid     (peak_valid),
    .peak_dx        (peak_dx),
    .peak_dy        (peak_dy),
    .peak_num       (peak_num),
    .peak_var       (peak_var)
  );

  // IDLE READS
  // Bank 0 is enabled in every cycle. A read in a cycle in which the clean design would not
  // read returns x, so an output that stays known cannot depend on such a read.
  logic        clean_read;
  logic [63:0] idle_word;
  logic [63:0] bank0_word;

  // The proof script replaces this driver with x once the design's own x are set to 0.
  // A driver of x here would be folded away before that.
  assign idle_word = ~memory_word[0];

  assign clean_read = u_lane.g_bank[0].enable && !u_lane.bank_write[0];
  assign bank0_word = clean_read ? memory_word[0] : idle_word;

  // SEARCH READS OF BANK 0
  // A read that the search makes is one that the clean design makes too. The word at the
  // address in the cycle of the read must reach the search two cycles later.
  logic [1:0]       search_delay;
  logic [1:0][63:0] word_delay;

  always_ff @(posedge clk) begin
    search_delay <= {search_delay[0], ncc_read[0]};
    word_delay <= {word_delay[0], memory_word[0]};
  end

  // INTERFACE RULES
  // The lane's and the search's own assertions on their inputs, as far as bank 0 needs them.
  // The interface check proves them at the top.
  always_comb begin
    m_lane_start: assume (!rst_n || !lk_start || !u_lane.busy);
    m_lane_idle: assume (!rst_n || !u_lane.busy || (bank_write == '0 && !tpl_write && ncc_read == '0));
    m_search_write: assume (!rst_n || !ncc_read[0] || !bank_write[0]);
    m_ncc_start: assume (!rst_n || !ncc_start || !u_ncc.running);
  end

  // PORTS OF THE LANE
  // Written without an x literal, because the proof script sets those to 0
  function automatic bit known(logic [255:0] value);
    return (^value) === 1'b0 || (^value) === 1'b1;
  endfunction

  always_comb begin
    a_lane: assert (known({lane_done, dropped}) && known(sums[0]) && known(sums[1]) && known(sums[2])
                    && known(sums[3]) && known(sums[4]) && known(sums[5]));
    a_link: assert (!search_delay[1] || (known(read_data[0]) && read_data[0] == word_delay[1]));
  end

endmodule
