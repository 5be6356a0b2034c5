module bgo_ctrl (
  input  logic clk,
  input  logic reset,

  // commands and window accesses from the crossing
  input  logic cmd_valid,
  input  logic [4:0] cmd_flags,
  input  logic [15:0] cmd_gram_rows,
  input  logic [15:0] cmd_apply_rows,
  output logic cmd_resp,
  output logic cmd_ok,
  input  logic win_valid,
  input  logic win_write,
  input  logic [7:0] win_addr,
  input  logic [31:0] win_wdata,
  output logic win_resp,
  output logic win_ok,
  output logic [31:0] win_rdata,
  output logic [3:0] status,

  // factor unit
  output logic reduce_start,
  output logic reduce_clear,
  input  logic reduce_done,
  output logic factor_start,
  input  logic factor_done,
  input  logic factor_not_pd,
  output logic fwin_valid,
  output logic fwin_write,
  output logic [7:0] fwin_addr,
  output logic [31:0] fwin_wdata,
  input  logic fwin_done,
  input  logic [31:0] fwin_rdata,

  // passes
  output logic gram_start,
  output logic apply_start,
  output logic [15:0] pass_rows,
  output logic pass_self,
  output logic pass_apply,
  output logic [17:0] fabric_beats,
  output logic [17:0] spmm_beats,
  input  logic fabric_done,
  input  logic fabric_mismatch,
  input  logic gram_drained,
  input  logic apply_done
);

  localparam int FLAG_GRAM = 0;
  localparam int FLAG_FACTOR = 1;
  localparam int FLAG_APPLY = 2;
  localparam int FLAG_SELF = 3;
  localparam int FLAG_CLEAR = 4;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_GRAM = 3'd1;
  localparam logic [2:0] STEP_REDUCE = 3'd2;
  localparam logic [2:0] STEP_FACTOR = 3'd3;
  localparam logic [2:0] STEP_APPLY = 3'd4;

  logic [2:0] step;
  logic busy;
  logic not_pd;
  logic failed;
  logic x_valid;
  logic [4:0] flags;
  logic [15:0] gram_rows;
  logic [15:0] apply_rows;
  logic busy_q;
  logic reset_q1;
  logic reset_q2;
  logic status_busy;

  // command check
  logic has_step;
  logic accept;

  assign has_step = cmd_flags[FLAG_GRAM] | cmd_flags[FLAG_FACTOR] | cmd_flags[FLAG_APPLY];
  assign accept = cmd_valid & ~busy & has_step &
                  ~((cmd_flags[FLAG_SELF] | cmd_flags[FLAG_CLEAR]) & ~cmd_flags[FLAG_GRAM]) &
                  ~(cmd_flags[FLAG_APPLY] & ~cmd_flags[FLAG_FACTOR] & ~x_valid);

  // STATUS crosses to hclk bit by bit, each bit bounded at one clk period.
  // NOT_PD, FAILED and X_VALID change only at an accepted command, at the end
  // of a step, while busy, and at reset. The BUSY that STATUS reports rises
  // with an accepted command and falls two cycles after busy falls, or two
  // cycles after reset clears the other bits, so that the hclk side has taken
  // in the final bits before it can see BUSY fall. These registers follow
  // busy and reset and take no reset of their own.
  always_ff @(posedge clk) begin
    busy_q <= busy;
    reset_q1 <= reset;
    reset_q2 <= reset_q1;
    status_busy <= (accept & ~reset) | busy | busy_q | (status_busy & reset & ~reset_q2);
  end

  assign status = {x_valid, failed, not_pd, status_busy};

  // Check for the benches: NOT_PD, FAILED and X_VALID do not change on the
  // edge at which the reported BUSY falls, nor on the edge before it. The
  // check starts once reset has held for four cycles, since a simulation
  // that starts from random register values may break the order before
  // reset has acted. Its registers feed nothing else, and synthesis, which
  // drops the assertion, removes them.
  logic [2:0] status_bits_q1;
  logic [2:0] status_bits_q2;
  logic status_busy_q;
  logic [2:0] status_check_resets = 3'd0;
  logic status_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    status_busy_q <= status[0];
    status_bits_q1 <= status[3:1];
    status_bits_q2 <= status_bits_q1;
    if (~status_check_armed) begin
      status_check_resets <= reset ? status_check_resets + 3'd1 : 3'd0;
      status_check_armed <= reset & status_check_resets == 3'd4;
    end
    if (status_check_armed & status_busy_q & ~status[0]) begin
      status_bits_settled: assert (status[3:1] == status_bits_q1 && status_bits_q1 == status_bits_q2);
    end
  end

  // The answer follows BUSY by one cycle, so a host that sees its write
  // complete reads BUSY set.
  logic answer_pending;
  logic answer_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_pending <= 1'b0;
      answer_ok <= 1'b0;
      cmd_resp <= 1'b0;
      cmd_ok <= 1'b0;
    end else begin
      answer_pending <= cmd_valid;
      answer_ok <= accept;
      cmd_resp <= answer_pending;
      cmd_ok <= answer_ok;
    end
  end

  // steps
  logic reduce_seen;
  logic gram_ended;
  logic apply_ended;
  logic [2:0] after_gram;
  logic [2:0] after_factor;

  assign gram_ended = (reduce_seen | reduce_done) & fabric_done;
  assign apply_ended = ~apply_start & apply_done & fabric_done;
  assign after_factor = flags[FLAG_APPLY] ? STEP_APPLY : STEP_IDLE;
  assign after_gram = flags[FLAG_FACTOR] ? STEP_FACTOR : after_factor;

  logic [2:0] step_next;

  always_comb begin
    step_next = step;
    case (step)
      STEP_IDLE: begin
        if (accept) begin
          if (cmd_flags[FLAG_GRAM]) begin
            step_next = STEP_GRAM;
          end else if (cmd_flags[FLAG_FACTOR]) begin
            step_next = STEP_FACTOR;
          end else begin
            step_next = STEP_APPLY;
          end
        end
      end
      STEP_GRAM: begin
        if (gram_drained) begin
          step_next = STEP_REDUCE;
        end
      end
      STEP_REDUCE: begin
        if (gram_ended) begin
          step_next = fabric_mismatch ? STEP_IDLE : after_gram;
        end
      end
      STEP_FACTOR: begin
        if (factor_done) begin
          step_next = after_factor;
        end
      end
      STEP_APPLY: begin
        if (apply_ended) begin
          step_next = STEP_IDLE;
        end
      end
      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  logic entering;

  assign entering = step_next != step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      busy <= 1'b0;
      not_pd <= 1'b0;
      failed <= 1'b0;
      x_valid <= 1'b0;
      reduce_seen <= 1'b0;
      gram_start <= 1'b0;
      reduce_start <= 1'b0;
      factor_start <= 1'b0;
      apply_start <= 1'b0;
      pass_apply <= 1'b0;
    end else begin
      step <= step_next;

      if (accept) begin
        busy <= 1'b1;
        not_pd <= 1'b0;
        failed <= 1'b0;
      end else if (entering & step_next == STEP_IDLE) begin
        busy <= 1'b0;
      end

      if (step == STEP_REDUCE & gram_ended & fabric_mismatch) begin
        failed <= 1'b1;
      end
      if (step == STEP_APPLY & apply_ended & fabric_mismatch) begin
        failed <= 1'b1;
      end
      if (step == STEP_FACTOR & factor_done) begin
        x_valid <= 1'b1;
        not_pd <= not_pd | factor_not_pd;
      end

      if (step == STEP_GRAM) begin
        reduce_seen <= 1'b0;
      end else if (reduce_done) begin
        reduce_seen <= 1'b1;
      end

      gram_start <= entering & step_next == STEP_GRAM;
      reduce_start <= entering & step_next == STEP_REDUCE;
      factor_start <= entering & step_next == STEP_FACTOR;
      apply_start <= entering & step_next == STEP_APPLY;
      if (entering & step_next == STEP_GRAM) begin
        pass_apply <= 1'b0;
      end else if (entering & step_next == STEP_APPLY) begin
        pass_apply <= 1'b1;
      end
    end
  end

  // command fields and pass set-up, straight from the command when it starts
  logic [4:0] flags_now;
  logic [15:0] gram_rows_now;
  logic [15:0] apply_rows_now;

  assign flags_now = accept ? cmd_flags : flags;
  assign gram_rows_now = accept ? cmd_gram_rows : gram_rows;
  assign apply_rows_now = accept ? cmd_apply_rows : apply_rows;

  always_ff @(posedge clk) begin
    if (accept) begin
      flags <= cmd_flags;
      gram_rows <= cmd_gram_rows;
      apply_rows <= cmd_apply_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (entering & step_next == STEP_GRAM) begin
      pass_rows <= gram_rows_now;
      pass_self <= flags_now[FLAG_SELF];
      fabric_beats <= flags_now[FLAG_SELF] ? '0 : {gram_rows_now, 2'b00};
      spmm_beats <= {gram_rows_now, 2'b00};
    end else if (entering & step_next == STEP_APPLY) begin
      pass_rows <= apply_rows_now;
      pass_self <= 1'b0;
      fabric_beats <= {apply_rows_now, 2'b00};
      spmm_beats <= '0;
    end
  end

  assign reduce_clear = flags[FLAG_CLEAR];

  // window accesses, only while no command runs
  logic win_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      win_wait <= 1'b0;
      fwin_valid <= 1'b0;
      win_resp <= 1'b0;
      win_ok <= 1'b0;
    end else begin
      fwin_valid <= win_valid & ~busy;
      if (win_valid & ~busy) begin
        win_wait <= 1'b1;
      end else if (fwin_done) begin
        win_wait <= 1'b0;
      end
      win_resp <= (win_valid & busy) | (win_wait & fwin_done);
      win_ok <= win_wait & fwin_done;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      fwin_write <= win_write;
      fwin_addr <= win_addr;
      fwin_wdata <= win_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (win_wait & fwin_done) begin
      win_rdata <= fwin_rdata;
    end
  end

endmodule
