module bgo_feed (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // pass control
  input  logic gram_start,
  input  logic apply_start,
  input  logic [15:0] pass_rows,
  input  logic pass_self,
  output logic gram_drained,

  // fabric staging
  output logic fabric_read_en,
  output logic [8:0] fabric_read_addr,
  output logic fabric_take,
  input  logic fabric_row_ready,
  input  logic [63:0] fabric_read_data,

  // spmm staging
  output logic spmm_read_en,
  output logic [8:0] spmm_read_addr,
  output logic spmm_take,
  input  logic spmm_row_ready,
  input  logic [63:0] spmm_read_data,

  // x load from the factor unit
  input  logic xload_en,
  input  logic [2:0] xload_addr,
  input  logic [255:0] xload_data,

  // tiles, op_b of tile k lane l at bits 32 * (LANES * k + l)
  output logic [32*bgo_pkg::LANES-1:0] op_a,
  output logic [10*bgo_pkg::LANES-1:0] op_ctl,
  output logic [256*bgo_pkg::LANES-1:0] op_b,
  output logic ld_en,
  output logic [2:0] ld_addr
);

  import bgo_pkg::*;

  localparam int HISTORY = 9;
  localparam int READ_DELAY = 3;

  // slot phase, lane l starts rows when phase is 4l
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // pass state
  logic gram_active;
  logic apply_active;
  logic self_pass;
  logic [15:0] rows_total;
  logic [15:0] rows_real;
  logic [15:0] row;
  logic [3:0] since_commit;
  logic [6:0] fabric_row;
  logic [6:0] spmm_row;
  logic [4:0] drain;

  // commit of the next row
  logic row_lane;
  logic row_slot;
  logic rows_left;
  logic row_real;
  logic gram_ready;
  logic apply_ready;
  logic commit_gram;
  logic commit_sum;
  logic commit_apply;
  logic [6:0] apply_row;

  assign row_lane = LANES == 2 ? row[0] : 1'b0;
  assign row_slot = phase == {row_lane, 2'b00};
  assign rows_left = row != rows_total;
  assign row_real = row < rows_real;
  assign gram_ready = ~row_real | (spmm_row_ready & (self_pass | fabric_row_ready));
  assign apply_ready = row[0] ? spmm_row_ready : fabric_row_ready;
  assign commit_gram = gram_active & rows_left & row_slot & gram_ready;
  assign commit_sum = gram_active & ~rows_left & phase == 3'd0 & since_commit[3];
  assign commit_apply = apply_active & rows_left & row_slot & apply_ready;
  assign apply_row = row[0] ? spmm_row : fabric_row;

  assign fabric_take = (commit_gram & row_real & ~self_pass) | (commit_apply & ~row[0]);
  assign spmm_take = (commit_gram & row_real) | (commit_apply & row[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      gram_active <= 1'b0;
      apply_active <= 1'b0;
      self_pass <= 1'b0;
      rows_total <= '0;
      rows_real <= '0;
      row <= '0;
      since_commit <= 4'd8;
      fabric_row <= '0;
      spmm_row <= '0;
      drain <= '0;
      gram_drained <= 1'b0;
    end else begin
      if (gram_start) begin
        gram_active <= 1'b1;
        apply_active <= 1'b0;
        self_pass <= pass_self;
        rows_total <= pass_rows < 16'd2 ? 16'd2 : pass_rows;
        rows_real <= pass_rows;
      end else if (apply_start) begin
        gram_active <= 1'b0;
        apply_active <= 1'b1;
        rows_total <= pass_rows;
        rows_real <= pass_rows;
      end else if (commit_sum) begin
        gram_active <= 1'b0;
      end

      if (gram_start | apply_start) begin
        row <= '0;
      end else if (commit_gram | commit_apply) begin
        row <= row + 16'd1;
      end

      if (gram_start) begin
        since_commit <= 4'd8;
      end else if (commit_gram) begin
        since_commit <= 4'd1;
      end else if (!since_commit[3]) begin
        since_commit <= since_commit + 4'd1;
      end

      if (gram_start | apply_start) begin
        fabric_row <= '0;
        spmm_row <= '0;
      end else begin
        if (fabric_take) begin
          fabric_row <= fabric_row + 7'd1;
        end
        if (spmm_take) begin
          spmm_row <= spmm_row + 7'd1;
        end
      end

      // the last sum op is written 8 cycles after it reaches the tiles
      if (commit_sum) begin
        drain <= 5'd20;
      end else if (drain != '0) begin
        drain <= drain - 5'd1;
      end
      gram_drained <= drain == 5'd1;
    end
  end

  // gram row reads, four beats from the commit on
  logic burst_active;
  logic [1:0] burst_beat;
  logic burst_lane;
  logic burst_zero;
  logic [6:0] burst_row;
  logic gram_request;
  logic [1:0] gram_beat;
  logic gram_lane;
  logic gram_zero;
  logic [6:0] gram_row;

  assign gram_request = commit_gram | burst_active;
  assign gram_beat = commit_gram ? 2'd0 : burst_beat;
  assign gram_lane = commit_gram ? row_lane : burst_lane;
  assign gram_zero = commit_gram ? ~row_real : burst_zero;
  assign gram_row = commit_gram ? spmm_row : burst_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_beat <= '0;
    end else if (commit_gram) begin
      burst_active <= 1'b1;
      burst_beat <= 2'd1;
    end else if (burst_active) begin
      burst_active <= burst_beat != 2'd3;
      burst_beat <= burst_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_gram) begin
      burst_lane <= row_lane;
      burst_zero <= ~row_real;
      burst_row <= spmm_row;
    end
  end

  // returns of gram reads, in the read data registers three cycles on
  logic [READ_DELAY-1:0] return_valid;
  logic [1:0] return_beat [READ_DELAY];
  logic return_lane [READ_DELAY];
  logic return_zero [READ_DELAY];

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[READ_DELAY-2:0], gram_request};
    end
  end

  always_ff @(posedge clk) begin
    return_beat[0] <= gram_beat;
    return_lane[0] <= gram_lane;
    return_zero[0] <= gram_zero;
    for (int s = 1; s < READ_DELAY; s++) begin
      return_beat[s] <= return_beat[s - 1];
      return_lane[s] <= return_lane[s - 1];
      return_zero[s] <= return_zero[s - 1];
    end
  end

  logic [63:0] v_word;
  logic [63:0] w_word;

  assign v_word = return_zero[READ_DELAY-1] ? '0 : self_pass ? spmm_read_data : fabric_read_data;
  assign w_word = return_zero[READ_DELAY-1] ? '0 : spmm_read_data;

  // lanes
  logic [LANES-1:0] apply_read;
  logic [LANES-1:0] apply_read_stage;
  logic [LANES-1:0][8:0] apply_read_addr;
  logic [LANES-1:0][255:0] v_row;
  logic [LANES-1:0][255:0] w_row;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0] lane_phase;
    logic lane_slot;
    logic lane_commit_gram;
    logic lane_commit_apply;
    logic lane_commit_sum;

    assign lane_phase = phase - 3'(4 * l);
    assign lane_slot = lane_phase == 3'd0;
    assign lane_commit_gram = commit_gram & row_lane == 1'(l);
    assign lane_commit_apply = commit_apply & row_lane == 1'(l);
    assign lane_commit_sum = l == 0 ? commit_sum : 1'b0;

    // rows started in the last nine slots of this lane
    // An entry moves on at the end of each slot cycle, so a row started at
    // cycle K is entry h from K + 8h + 1 to K + 8h + 8.
    logic [1:0] entering_kind;
    logic [1:0] history_kind [HISTORY];
    logic history_parity [HISTORY];
    logic history_first [HISTORY];
    logic [6:0] history_row [HISTORY];
    logic history_clk;

    always_comb begin
      entering_kind = KIND_IDLE;
      if (lane_commit_gram) begin
        entering_kind = KIND_GRAM;
      end else if (lane_commit_sum) begin
        entering_kind = KIND_SUM;
      end else if (lane_commit_apply) begin
        entering_kind = KIND_APPLY;
      end
    end

    bgo_clock_gate u_history_gate (
      .clk(clk),
      .enable(lane_slot | reset),
      .test_enable(test_enable),
      .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk) begin
      if (reset) begin
        for (int h = 0; h < HISTORY; h++) begin
          history_kind[h] <= KIND_IDLE;
        end
      end else begin
        history_kind[0] <= entering_kind;
        for (int h = 1; h < HISTORY; h++) begin
          history_kind[h] <= history_kind[h - 1];
        end
      end
    end

    always_ff @(posedge history_clk) begin
      history_parity[0] <= row[0];
      history_first[0] <= row[15:1] == '0;
      history_row[0] <= apply_row;
      for (int h = 1; h < HISTORY; h++) begin
        history_parity[h] <= history_parity[h - 1];
        history_first[h] <= history_first[h - 1];
        history_row[h] <= history_row[h - 1];
      end
    end

    logic apply_live;

    always_comb begin
      apply_live = 1'b0;
      for (int h = 0; h < HISTORY; h++) begin
        apply_live = apply_live | history_kind[h] == KIND_APPLY;
      end
    end

    // apply reads, term 2m of a row 18m cycles after its commit
    logic [1:0] read_kind;
    logic read_parity;
    logic [6:0] read_row;

    always_comb begin
      read_kind = entering_kind;
      read_parity = row[0];
      read_row = apply_row;
      case (lane_phase)
        3'd2: begin
          read_kind = history_kind[2];
          read_parity = history_parity[2];
          read_row = history_row[2];
        end
        3'd4: begin
          read_kind = history_kind[4];
          read_parity = history_parity[4];
          read_row = history_row[4];
        end
        3'd6: begin
          read_kind = history_kind[6];
          read_parity = history_parity[6];
          read_row = history_row[6];
        end
        default: begin
        end
      endcase
    end

    assign apply_read[l] = ~lane_phase[0] & read_kind == KIND_APPLY;
    assign apply_read_stage[l] = read_parity;
    assign apply_read_addr[l] = {read_row, lane_phase[2:1]};

    // source entries of the op decided now
    // A gram row's element i is decided at K + 6 + i, an apply row's term j
    // at K + 3 + 9j.
    logic [3:0] gram_index;
    logic [1:0] gram_kind;
    logic gram_parity;
    logic gram_first;
    logic [3:0] apply_index;
    logic [1:0] apply_kind;
    logic apply_parity;
    logic [2:0] apply_stage_row;
    logic [2:0] element;
    logic [2:0] term;

    assign gram_index = lane_phase == 3'd6 | lane_phase == 3'd7 | lane_phase == 3'd0 ? 4'd0 : 4'd1;
    assign gram_kind = history_kind[gram_index];
    assign gram_parity = history_parity[gram_index];
    assign gram_first = history_first[gram_index];
    assign element = lane_phase + 3'd2;
    assign term = lane_phase + 3'd5;

    always_comb begin
      case (lane_phase)
        3'd3: apply_index = 4'd0;
        3'd4: apply_index = 4'd1;
        3'd5: apply_index = 4'd2;
        3'd6: apply_index = 4'd3;
        3'd7: apply_index = 4'd4;
        3'd0: apply_index = 4'd5;
        3'd1: apply_index = 4'd7;
        default: apply_index = 4'd8;
      endcase
    end

    assign apply_kind = history_kind[apply_index];
    assign apply_parity = history_parity[apply_index];
    assign apply_stage_row = history_row[apply_index][2:0];

    // staged word of the row whose even term is decided now
    logic [63:0] lane_word;

    assign lane_word = apply_parity ? spmm_read_data : fabric_read_data;

    // odd terms wait nine cycles, moving on every other cycle
    logic [31:0] queue [5];
    logic queue_clk;

    bgo_clock_gate u_queue_gate (
      .clk(clk),
      .enable(lane_phase[0] & apply_live),
      .test_enable(test_enable),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue[0] <= lane_word[63:32];
      for (int q = 1; q < 5; q++) begin
        queue[q] <= queue[q - 1];
      end
    end

    // row registers
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic load;
      logic v_clk;
      logic w_clk;
      logic x_load;

      assign load = return_valid[READ_DELAY-1] & return_lane[READ_DELAY-1] == 1'(l) &
                    return_beat[READ_DELAY-1] == 2'(b);
      assign x_load = l == 0 ? xload_en : 1'b0;

      bgo_clock_gate u_v_gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_enable),
        .gated_clk(v_clk)
      );

      logic [63:0] v_beat;
      logic [63:0] w_beat;

      always_ff @(posedge v_clk) begin
        v_beat <= v_word;
      end

      assign v_row[l][64*b +: 64] = v_beat;

      // lane 0 also carries the x load
      bgo_clock_gate u_w_gate (
        .clk(clk),
        .enable(load | x_load),
        .test_enable(test_enable),
        .gated_clk(w_clk)
      );

      always_ff @(posedge w_clk) begin
        w_beat <= x_load ? xload_data[64*b +: 64] : w_word;
      end

      assign w_row[l][64*b +: 64] = w_beat;
    end

    // next op
    logic [9:0] ctl_next;
    logic [31:0] a_next;
    logic op_valid;
    logic [2:0] apply_entry;

    assign apply_entry = LANES == 2 ? apply_stage_row[2:0] : {apply_stage_row[1:0], apply_parity};

    always_comb begin
      ctl_next = '0;
      a_next = v_row[l][32*element +: 32];
      op_valid = 1'b0;
      if (gram_kind == KIND_GRAM) begin
        ctl_next = {KIND_GRAM, gram_parity, element, 3'd0, gram_first};
        op_valid = 1'b1;
      end else if (gram_kind == KIND_SUM) begin
        ctl_next = {KIND_SUM, 1'b0, element, 3'd0, 1'b0};
        op_valid = 1'b1;
      end else if (apply_kind == KIND_APPLY) begin
        ctl_next = {KIND_APPLY, 1'(l), apply_entry, term, term == 3'd0};
        a_next = term[0] ? queue[4] : lane_word[31:0];
        op_valid = 1'b1;
      end
    end

    // broadcast registers at the spine centre
    logic a_clk;

    bgo_clock_gate u_a_gate (
      .clk(clk),
      .enable(op_valid),
      .test_enable(test_enable),
      .gated_clk(a_clk)
    );

    logic [31:0] a_q;
    logic [9:0] ctl_q;

    always_ff @(posedge a_clk) begin
      a_q <= a_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ctl_q <= '0;
      end else begin
        ctl_q <= ctl_next;
      end
    end

    assign op_a[32*l +: 32] = a_q;
    assign op_ctl[10*l +: 10] = ctl_q;
  end

  // op_b of every tile straight from the w row registers
  for (genvar k = 0; k < TILES; k++) begin : g_tile_b
    for (genvar l = 0; l < LANES; l++) begin : g_lane_b
      assign op_b[32*(LANES*k + l) +: 32] = w_row[l][32*k +: 32];
    end
  end

  // stage read requests
  logic fabric_read_next;
  logic spmm_read_next;
  logic [8:0] fabric_addr_next;
  logic [8:0] spmm_addr_next;

  always_comb begin
    fabric_read_next = gram_request & ~gram_zero & ~self_pass;
    spmm_read_next = gram_request & ~gram_zero;
    fabric_addr_next = {gram_row, gram_beat};
    spmm_addr_next = {gram_row, gram_beat};
    for (int l = 0; l < LANES; l++) begin
      if (apply_read[l] & ~apply_read_stage[l]) begin
        fabric_read_next = 1'b1;
        fabric_addr_next = apply_read_addr[l];
      end
      if (apply_read[l] & apply_read_stage[l]) begin
        spmm_read_next = 1'b1;
        spmm_addr_next = apply_read_addr[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fabric_read_en <= 1'b0;
      spmm_read_en <= 1'b0;
    end else begin
      fabric_read_en <= fabric_read_next;
      spmm_read_en <= spmm_read_next;
    end
  end

  always_ff @(posedge clk) begin
    fabric_read_addr <= fabric_addr_next;
    spmm_read_addr <= spmm_addr_next;
  end

  // x load
  always_ff @(posedge clk) begin
    if (reset) begin
      ld_en <= 1'b0;
    end else begin
      ld_en <= xload_en;
    end
  end

  always_ff @(posedge clk) begin
    ld_addr <= xload_addr;
  end

endmodule
