// Sends the 11-word result record on the result stream.
module vtt_result_out
  import vtt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // RECORD
  input  logic             start,
  input  logic [31:0]      status,
  input  logic [31:0]      iterations,
  input  logic [5:0][31:0] pose,
  input  logic [31:0]      ncc_num,
  input  logic [31:0]      ncc_var,
  input  logic [31:0]      dropped,
  output logic             begun,
  output logic             done,
  output logic             done_event,

  // RESULT STREAM
  output logic             res_tvalid,
  input  logic             res_tready,
  output logic [31:0]      res_tdata,
  output logic             res_tlast
);

  localparam int LAST_WORD = RECORD_WORDS - 1;

  // WORD SELECT
  logic [3:0]  word_index;
  logic [3:0]  next_index;
  logic [31:0] next_word;
  logic        taken;
  logic        last_taken;
  logic        word_load;
  logic        word_clk;

  assign taken = res_tvalid && res_tready;
  assign last_taken = taken && res_tlast;
  assign word_load = start || (taken && !res_tlast);
  assign next_index = start ? 4'd0 : word_index + 4'd1;

  always_comb begin
    case (next_index)
      4'd0:    next_word = status;
      4'd1:    next_word = iterations;
      4'd2:    next_word = pose[0];
      4'd3:    next_word = pose[1];
      4'd4:    next_word = pose[2];
      4'd5:    next_word = pose[3];
      4'd6:    next_word = pose[4];
      4'd7:    next_word = pose[5];
      4'd8:    next_word = ncc_num;
      4'd9:    next_word = ncc_var;
      default: next_word = dropped;
    endcase
  end

  // STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      done <= 1'b0;
    end else begin
      // Checked once the reset is known, because a simulation starts with it unknown
      if (rst_n) begin
        start_when_idle : assert (!(start && res_tvalid));
      end
      done <= last_taken;
      if (word_load) begin
        res_tvalid <= 1'b1;
        res_tlast <= next_index == 4'(LAST_WORD);
      end else if (last_taken) begin
        res_tvalid <= 1'b0;
        res_tlast <= 1'b0;
      end
    end
  end

  vtt_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tdata <= '0;
      word_index <= '0;
    end else begin
      res_tdata <= next_word;
      word_index <= next_index;
    end
  end

  assign begun = res_tvalid;

  // DONE EVENT
  // The event crosses to the register clock, so it is held for two cycles to span one edge
  // of that clock. It has no reset, so that one that has begun keeps its second cycle
  // through a core reset and the register clock's edge in that cycle still sees it. None
  // begins in reset, where res_tvalid is clear.
  logic event_first;

  always_ff @(posedge clk) begin
    event_first <= last_taken;
    done_event <= last_taken || event_first;
  end

endmodule
