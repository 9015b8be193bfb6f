// Run control: commands, packet modes, NCC, the LK level loop and the record.
module vtt_sequencer
  import vtt_pkg::*;
(
  input  logic                   clk,
  // verilator lint_off SYNCASYNCNET
  input  logic                   rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                   scan_en,
  input  logic [2:0]             cmd_toggle,
  input  logic                   cfg_ready,
  input  logic [2:0][7:0]        iter_limit,
  output logic [2:0]             cmd_seen,
  output logic                   core_ready,
  output logic                   busy,
  output logic                   tpl_valid,
  output logic                   tpl_wait,
  output logic                   pkt_error_event,
  output pix_mode_t              pix_mode,
  output logic                   pix_drop,
  input  logic                   pkt_done,
  input  logic                   pkt_good,
  input  logic                   pyramid_busy,
  output logic                   ncc_start,
  input  logic                   ncc_done,
  input  logic                   ncc_valid,
  input  logic signed [4:0]      ncc_dx,
  input  logic signed [4:0]      ncc_dy,
  output logic [1:0]             level,
  output logic                   lk_start,
  input  logic [LANES-1:0]       lane_done,
  input  logic [LANES-1:0][10:0] lane_dropped,
  output logic                   pose_load,
  output logic                   update_start,
  input  logic                   update_done,
  input  logic                   update_converged,
  output logic                   record_start,
  input  logic                   record_begun,
  input  logic                   record_done,
  output logic [31:0]            record_status,
  output logic [31:0]            record_iterations,
  output logic [31:0]            record_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    TEMPLATE,
    WINDOW,
    SEARCH,
    LEVEL,
    TRACK,
    UPDATE,
    RECORD
  } state_t;

  state_t state;
  state_t state_next;

  // COMMANDS
  // A command is taken once a cycle, in the order START, TPL_LOAD, ABORT,
  // which is the only order in which the register side can issue two of them.
  logic [2:0] pending;
  logic [2:0] taken;
  logic       start_command;
  logic       load_command;
  logic       abort;

  // The toggles clear at the same cfg edge as cfg_ready falls, so commands
  // also wait for cfg_ready itself, not only for the registered core_ready.
  always_comb begin
    pending = core_ready && cfg_ready ? cmd_toggle ^ cmd_seen : 3'b000;
    taken = pending & -pending;
    start_command = taken[CMD_START] && state == IDLE && tpl_valid;
    load_command = taken[CMD_TPL_LOAD] && state == IDLE;
    abort = taken[CMD_ABORT] || !cfg_ready;
  end

  // Cross-domain flops reset synchronously. The toggles are copied while
  // either domain is in reset and once more before core_ready rises, so a
  // reset alone never shows up as a command.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_ready || !core_ready) begin
      cmd_seen <= cmd_toggle;
    end else begin
      cmd_seen <= cmd_seen ^ taken;
    end
  end

  always_ff @(posedge clk) begin
    core_ready <= rst_n && cfg_ready;
  end

  // RUN STATE
  logic             window_taken;
  logic             stopping;
  logic [LANES-1:0] lanes_seen;
  logic             lanes_complete;
  logic [7:0]       iterations [3];
  logic [31:0]      dropped_iteration;
  logic [31:0]      used_iteration;
  logic             used_enough;
  logic             passed;
  logic             starved;
  logic             limit_used;
  logic             last_iteration;
  logic             packet_error;
  logic             drop_packet;

  always_comb begin
    lanes_complete = &(lanes_seen | lane_done);
    // An iteration passes the convergence test only with enough samples
    // used; one that would pass with fewer ends the run, not converged.
    dropped_iteration = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped_iteration = dropped_iteration + 32'(lane_dropped[lane]);
    end
    case (level)
      2'd0: used_iteration = 32'(level_samples(0)) - dropped_iteration;
      2'd1: used_iteration = 32'(level_samples(1)) - dropped_iteration;
      default: used_iteration = 32'(level_samples(2)) - dropped_iteration;
    endcase
    case (level)
      2'd0: used_enough = used_iteration >= 32'(min_used_samples(0));
      2'd1: used_enough = used_iteration >= 32'(min_used_samples(1));
      default: used_enough = used_iteration >= 32'(min_used_samples(2));
    endcase
    passed = update_converged && used_enough;
    starved = update_converged && !used_enough;
    limit_used = 9'(iterations[level]) + 9'd1 >= 9'(iter_limit[level]);
    last_iteration = passed || limit_used;
    packet_error = pkt_done && !pkt_good && (state == TEMPLATE || state == WINDOW);
    drop_packet = abort && !pkt_done && (state == TEMPLATE || (state == WINDOW && !window_taken));

    state_next = state;
    case (state)
      IDLE: begin
        if (start_command) begin
          state_next = WINDOW;
        end else if (load_command) begin
          state_next = TEMPLATE;
        end
      end
      TEMPLATE: begin
        if (pkt_done || abort) begin
          state_next = IDLE;
        end
      end
      WINDOW: begin
        if (abort) begin
          state_next = IDLE;
        end else if (window_taken && !pyramid_busy) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (ncc_done) begin
          state_next = stopping || abort ? IDLE : LEVEL;
        end
      end
      LEVEL: begin
        if (abort) begin
          state_next = IDLE;
        end else if (iter_limit[level] != 8'd0) begin
          state_next = TRACK;
        end else if (level == 2'd0) begin
          state_next = RECORD;
        end
      end
      TRACK: begin
        if (lanes_complete) begin
          state_next = stopping || abort ? IDLE : UPDATE;
        end
      end
      UPDATE: begin
        if (update_done) begin
          if (stopping || abort) begin
            state_next = IDLE;
          end else if (starved) begin
            state_next = RECORD;
          end else if (!last_iteration) begin
            state_next = TRACK;
          end else if (level == 2'd0) begin
            state_next = RECORD;
          end else begin
            state_next = LEVEL;
          end
        end
      end
      RECORD: begin
        if (record_done) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      window_taken <= 1'b0;
      stopping <= 1'b0;
      lanes_seen <= '0;
      level <= 2'd2;
    end else begin
      state <= state_next;

      if (state_next != WINDOW) begin
        window_taken <= 1'b0;
      end else if (state == WINDOW && pkt_done && pkt_good) begin
        window_taken <= 1'b1;
      end

      // An abort while NCC, a lane or the update runs waits for its done,
      // because they have no abort and the NCC still reads lane 0's banks.
      if (state_next == IDLE) begin
        stopping <= 1'b0;
      end else if (abort && (state == SEARCH || state == TRACK || state == UPDATE)) begin
        stopping <= 1'b1;
      end

      if (state != TRACK) begin
        lanes_seen <= '0;
      end else begin
        lanes_seen <= lanes_seen | lane_done;
      end

      if (state == SEARCH) begin
        level <= 2'd2;
      end else if (state_next == LEVEL && level != 2'd0 && (state == UPDATE || state == LEVEL)) begin
        level <= level - 2'd1;
      end
    end
  end

  // UNIT STARTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_drop <= 1'b0;
      ncc_start <= 1'b0;
      pose_load <= 1'b0;
      lk_start <= 1'b0;
      update_start <= 1'b0;
      record_start <= 1'b0;
    end else begin
      pix_drop <= drop_packet;
      ncc_start <= state == WINDOW && state_next == SEARCH;
      pose_load <= state == SEARCH && state_next == LEVEL;
      lk_start <= state_next == TRACK && state != TRACK;
      update_start <= state == TRACK && state_next == UPDATE;
      record_start <= state_next == RECORD && state != RECORD;
    end
  end

  always_comb begin
    case (state)
      TEMPLATE: pix_mode = PIX_TEMPLATE;
      WINDOW: pix_mode = window_taken ? PIX_NONE : PIX_WINDOW;
      default: pix_mode = PIX_NONE;
    endcase
  end

  // STATUS TO THE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tpl_valid <= 1'b0;
      tpl_wait <= 1'b0;
    end else begin
      busy <= state_next != IDLE && state_next != TEMPLATE;
      tpl_wait <= state_next == TEMPLATE;
      if (load_command) begin
        tpl_valid <= 1'b0;
      end else if (state == TEMPLATE && pkt_done) begin
        tpl_valid <= pkt_good;
      end
    end
  end

  // The packet error crosses to the register clock, so it is held for two cycles to span
  // one edge of that clock. It has no reset, so that one that has begun keeps its second
  // cycle through a core reset and the register clock's edge in that cycle still sees it.
  // None begins in reset, where the state is IDLE.
  logic event_first;

  always_ff @(posedge clk) begin
    event_first <= packet_error;
    pkt_error_event <= packet_error || event_first;
  end

  // RECORD FIELDS
  logic        converged;
  logic        few_samples;
  logic        limit_reached;
  logic [7:0]  record_number;
  logic [31:0] dropped_total;
  logic        fields_write;
  logic        fields_clk;
  logic        record_end;
  logic        record_clk;

  // A start is taken only in IDLE, so IDLE stands for it in the gate enable. This keeps
  // start_command, which decodes the cfg side's toggles, off the gate's latch.
  assign fields_write = state == IDLE || update_start || (state == UPDATE && update_done);

  vtt_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_write),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (start_command) begin
      converged <= 1'b0;
      few_samples <= 1'b0;
      limit_reached <= 1'b0;
      iterations <= '{3{8'd0}};
      dropped_total <= '0;
    end else begin
      if (update_start) begin
        dropped_total <= dropped_total + dropped_iteration;
      end
      if (state == UPDATE && update_done) begin
        converged <= passed;
        few_samples <= starved;
        limit_reached <= !update_converged && limit_used;
        iterations[level] <= iterations[level] + 8'd1;
      end
    end
  end

  assign record_end = state == RECORD && record_done;

  vtt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_end),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_number <= '0;
    end else begin
      record_number <= record_number + 8'd1;
    end
  end

  assign record_status = {8'($signed(ncc_dy)), 8'($signed(ncc_dx)), record_number, 4'd0, limit_reached, few_samples, ncc_valid, converged};
  assign record_iterations = {8'd0, iterations[0], iterations[1], iterations[2]};
  assign record_dropped = dropped_total;

  // ASSERTIONS
  ncc_done_in_search: assert property (@(posedge clk) !ncc_done || state == SEARCH);
  update_done_in_update: assert property (@(posedge clk) !update_done || state == UPDATE);
  record_done_in_record: assert property (@(posedge clk) !record_done || state == RECORD);
  record_under_way: assert property (@(posedge clk) state != RECORD || record_start || record_done || record_begun);

endmodule
