module bgo_factor (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         reduce_start,
  input  logic         reduce_clear,
  output logic         reduce_done,
  input  logic         factor_start,
  output logic         factor_done,
  output logic         factor_not_pd,
  input  logic         fwin_valid,
  input  logic         fwin_write,
  input  logic [7:0]   fwin_addr,
  input  logic [31:0]  fwin_wdata,
  output logic         fwin_done,
  output logic [31:0]  fwin_rdata,

  output logic         rd_en,
  output logic [4:0]   rd_addr,
  input  logic         res_q_valid,
  input  logic [255:0] res_q_data,

  output logic         xload_en,
  output logic [2:0]   xload_addr,
  output logic [255:0] xload_data,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [6:0]   mem_addr,
  output logic [63:0]  mem_wdata,
  input  logic [63:0]  mem_rdata
);

  import bgo_pkg::*;

  // sequencer states
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_WINDOW = 4'd1;
  localparam logic [3:0] S_REDUCE = 4'd2;
  localparam logic [3:0] S_ROOT = 4'd3;
  localparam logic [3:0] S_WAIT = 4'd4;
  localparam logic [3:0] S_SCALE = 4'd5;
  localparam logic [3:0] S_PRELOAD = 4'd6;
  localparam logic [3:0] S_PARTIAL = 4'd7;
  localparam logic [3:0] S_INVERT = 4'd8;
  localparam logic [3:0] S_LOAD = 4'd9;

  // operand sources
  localparam logic [2:0] A_ONE = 3'd0;
  localparam logic [2:0] A_DIVSQRT = 3'd1;
  localparam logic [2:0] A_SCALAR = 3'd2;
  localparam logic [2:0] A_NEXT = 3'd3;
  localparam logic [2:0] A_INV = 3'd4;
  localparam logic [2:0] A_NEG_RING = 3'd5;
  localparam logic [2:0] A_NEG_MEM = 3'd6;

  localparam logic [1:0] B_MEM = 2'd0;
  localparam logic [1:0] B_RING = 2'd1;
  localparam logic [1:0] B_ACC = 2'd2;
  localparam logic [1:0] B_ZERO = 2'd3;

  localparam logic [1:0] C_NEG_ZERO = 2'd0;
  localparam logic [1:0] C_RING = 2'd1;
  localparam logic [1:0] C_ACC = 2'd2;

  // result sinks
  localparam logic [1:0] K_NONE = 2'd0;
  localparam logic [1:0] K_ACC = 2'd1;
  localparam logic [1:0] K_PAIR = 2'd2;
  localparam logic [1:0] K_SQRT = 2'd3;

  // read data sinks
  localparam logic [2:0] L_NONE = 3'd0;
  localparam logic [2:0] L_WORD = 3'd1;
  localparam logic [2:0] L_INV = 3'd2;
  localparam logic [2:0] L_NEXT = 3'd3;
  localparam logic [2:0] L_MERGE = 3'd4;

  // write data sources
  localparam logic [2:0] W_ZERO = 3'd0;
  localparam logic [2:0] W_INV_LO = 3'd1;
  localparam logic [2:0] W_INV_HI = 3'd2;
  localparam logic [2:0] W_DIAG = 3'd3;
  localparam logic [2:0] W_ROW = 3'd4;

  // memory regions, word = {region, row, k}
  localparam logic [1:0] M_G = 2'd0;
  localparam logic [1:0] M_R = 2'd1;
  localparam logic [1:0] M_X = 2'd2;

  logic [3:0] state;
  logic [6:0] count;
  logic [3:0] round;
  logic [2:0] slot;
  logic [3:0] phase;
  logic [2:0] row;
  logic       clear;
  logic       not_pd;
  logic       window_half;

  // arithmetic units, ring is the fma result
  logic        fma_in_valid;
  logic [31:0] opa;
  logic [31:0] opb;
  logic [31:0] opc;
  logic        ring_valid;
  logic [31:0] ring;

  logic        ds_start;
  logic        ds_op;
  logic [31:0] ds_x;
  logic        ds_busy;
  logic        ds_done;
  logic [31:0] ds_result;
  logic        ds_recip;
  logic        inv_valid;

  bgo_fma u_fma (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(fma_in_valid),
    .a(opa),
    .b(opb),
    .c(opc),
    .out_valid(ring_valid),
    .result(ring)
  );

  bgo_divsqrt u_divsqrt (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start(ds_start),
    .op(ds_op),
    .x(ds_x),
    .busy(ds_busy),
    .done(ds_done),
    .result(ds_result)
  );

  // accumulators, one row of eight values
  logic [7:0][31:0] acc;
  logic [7:0][31:0] acc_wdata;
  logic [7:0]       acc_we;

  // scalars and pair staging
  logic [31:0] scalar;
  logic [31:0] scalar_next;
  logic [31:0] inv_neg;
  logic [31:0] hold;
  logic [31:0] pairlo;

  // fetch stage: one op, one memory access and side requests per cycle
  logic       f_valid;
  logic [2:0] f_asrc;
  logic [1:0] f_bsrc;
  logic [1:0] f_csrc;
  logic [2:0] f_col;
  logic       f_new;
  logic [1:0] f_sink;
  logic       f_region;
  logic [2:0] f_row;

  logic       f_read;
  logic       f_write;
  logic [6:0] f_addr;
  logic [2:0] f_wsrc;
  logic [1:0] f_wk;
  logic [2:0] f_wrow;
  logic [2:0] f_load;
  logic [1:0] f_load_k;
  logic [2:0] f_load_col;

  logic       f_rd;
  logic [2:0] f_rd_addr;
  logic       f_xload;
  logic [2:0] f_xload_addr;
  logic       f_root;
  logic       f_inv_last;
  logic       f_reduce_done;
  logic       f_factor_done;
  logic       f_window_done;

  // op descriptor on its way to the select stage
  logic       d1_valid;
  logic [2:0] d1_asrc;
  logic [1:0] d1_bsrc;
  logic [1:0] d1_csrc;
  logic [2:0] d1_col;
  logic       d1_new;
  logic [1:0] d1_sink;
  logic       d1_region;
  logic [2:0] d1_row;

  logic       d2_valid;
  logic [2:0] d2_asrc;
  logic [1:0] d2_bsrc;
  logic [1:0] d2_csrc;
  logic [2:0] d2_col;
  logic       d2_new;
  logic [1:0] d2_sink;
  logic       d2_region;
  logic [2:0] d2_row;

  // read data sink, aligned with the read data
  logic [2:0] l1_load;
  logic [1:0] l1_k;
  logic [2:0] l1_col;
  logic [2:0] l2_load;
  logic       l2_half;

  function automatic logic [6:0] word_addr(input logic [1:0] region, input logic [2:0] line, input logic [1:0] k);
    return {region, line, k};
  endfunction

  function automatic logic positive(input logic [31:0] x);
    return !x[31] && x[30:23] != 8'h00 && !(x[30:23] == 8'hff && x[22:0] != '0);
  endfunction

  // fetch
  // every access has a fixed slot, and the slots keep sequencer accesses off
  // the cycles in which a result pair is written

  logic [2:0] c_scale;
  logic [2:0] c_partial;
  logic [2:0] c_invert;
  logic [3:0] m_invert;
  logic [3:0] m_next;
  logic [1:0] k_preload;
  logic [4:0] load_read;
  logic [4:0] load_xload;
  logic [4:0] zero_word;

  assign c_scale = count < 7'd7 ? row + 3'd1 + count[2:0] : row + 3'd2 + count[2:0];
  assign c_partial = row + slot;
  assign c_invert = 3'd7 - slot;
  assign m_invert = {1'b0, row} + round;
  assign m_next = m_invert + 4'd1;
  assign k_preload = row[2:1] + count[1:0];
  assign load_read = 5'(count - 7'd9);
  assign load_xload = 5'(count - 7'd10);
  assign zero_word = 5'(count - 7'd5);

  always_comb begin
    f_valid = 1'b0;
    f_asrc = A_ONE;
    f_bsrc = B_MEM;
    f_csrc = C_NEG_ZERO;
    f_col = '0;
    f_new = 1'b0;
    f_sink = K_NONE;
    f_region = 1'b0;
    f_row = '0;

    f_read = 1'b0;
    f_write = 1'b0;
    f_addr = '0;
    f_wsrc = W_ZERO;
    f_wk = '0;
    f_wrow = '0;
    f_load = L_NONE;
    f_load_k = '0;
    f_load_col = '0;

    f_rd = 1'b0;
    f_rd_addr = '0;
    f_xload = 1'b0;
    f_xload_addr = '0;
    f_root = 1'b0;
    f_inv_last = 1'b0;
    f_reduce_done = 1'b0;
    f_factor_done = 1'b0;
    f_window_done = 1'b0;

    case (state)
      S_IDLE: begin
        if (fwin_valid && !factor_start && !reduce_start) begin
          f_read = 1'b1;
          f_addr = fwin_addr[7:1];
          f_load = fwin_write ? L_MERGE : L_WORD;
        end
      end

      S_WINDOW: begin
        f_window_done = count[0];
      end

      // G[i][k] = fma(1.0, G[i][k], c[i] of tile k)
      // a row period of 9 puts the G reads and the result writes on opposite cycles
      S_REDUCE: begin
        if (!round[3] && phase <= 4'd7) begin
          f_valid = 1'b1;
          f_asrc = A_ONE;
          f_bsrc = clear ? B_ZERO : B_MEM;
          f_new = !phase[0];
          f_csrc = C_ACC;
          f_col = phase[2:0];
          f_sink = K_PAIR;
          f_region = 1'b0;
          f_row = round[2:0];
          if (!clear && !phase[0]) begin
            f_read = 1'b1;
            f_addr = word_addr(M_G, round[2:0], phase[2:1]);
          end
        end
        if (phase == 4'd6 && (round == 4'd15 || round < 4'd7)) begin
          f_rd = 1'b1;
          f_rd_addr = round[2:0] + 3'd1;
        end
        f_reduce_done = round == 4'd8 && phase == 4'd8;
      end

      // G[0][0] to the square root, G row 1 to the accumulators, zeros below the diagonal of R
      S_ROOT: begin
        if (count == 7'd0) begin
          f_read = 1'b1;
          f_addr = word_addr(M_G, 3'd0, 2'd0);
          f_load = L_WORD;
        end else if (count <= 7'd4) begin
          f_read = 1'b1;
          f_addr = word_addr(M_G, 3'd1, 2'(count - 7'd1));
          f_load = L_WORD;
          f_load_k = 2'(count - 7'd1);
          f_load_col = 3'd1;
        end else if (zero_word[1:0] < zero_word[4:3]) begin
          f_write = 1'b1;
          f_addr = word_addr(M_R, zero_word[4:2], zero_word[1:0]);
          f_wsrc = W_ZERO;
        end
        f_root = count == 7'd3;
      end

      S_WAIT: begin
        f_inv_last = inv_valid && row == 3'd7;
      end

      // R[j][c] = t * inv[j], then the last dot-product term of row j+1 on the fly
      // inv[j] sits on the a side, and the product is the same either way
      S_SCALE: begin
        if (count <= 7'd6 - 7'(row)) begin
          f_valid = 1'b1;
          f_asrc = A_DIVSQRT;
          f_bsrc = B_MEM;
          f_new = count == 7'd0 || !c_scale[0];
          f_csrc = C_NEG_ZERO;
          f_col = c_scale;
          f_sink = K_PAIR;
          f_region = 1'b1;
          f_row = row;
          if (f_new) begin
            f_read = 1'b1;
            f_addr = word_addr(row == 3'd0 ? M_G : M_R, row, c_scale[2:1]);
          end
        end
        if (count >= 7'd7 && count <= 7'd13 - 7'(row)) begin
          f_valid = 1'b1;
          f_asrc = count == 7'd7 ? A_NEG_RING : A_SCALAR;
          f_bsrc = B_RING;
          f_csrc = C_ACC;
          f_col = c_scale;
          f_sink = count == 7'd7 ? K_SQRT : K_PAIR;
          f_region = 1'b1;
          f_row = row + 3'd1;
        end
        // inv[j] is parked on the diagonal of X until the inversion writes the row
        if (count == 7'd6) begin
          f_write = 1'b1;
          f_addr = word_addr(M_X, row, row[2:1]);
          f_wsrc = row[0] ? W_INV_HI : W_INV_LO;
        end
        if (count == 7'd7 && row[0]) begin
          f_write = 1'b1;
          f_addr = word_addr(M_R, row, row[2:1]);
          f_wsrc = W_DIAG;
        end
      end

      S_PRELOAD: begin
        f_read = 1'b1;
        f_addr = word_addr(M_G, row, k_preload);
        f_load = L_WORD;
        f_load_k = k_preload;
        f_load_col = row;
      end

      // dot-product terms m = 0 .. j-2 of row j, while the divider works on row j-1
      S_PARTIAL: begin
        if ({1'b0, slot} <= 4'd7 - {1'b0, row}) begin
          f_valid = 1'b1;
          f_asrc = slot == 3'd0 ? A_NEG_MEM : A_SCALAR;
          f_bsrc = B_MEM;
          f_new = slot == 3'd0 || !c_partial[0];
          f_csrc = round == 4'd0 ? C_ACC : C_RING;
          f_col = c_partial;
          f_sink = round == 4'({1'b0, row} - 4'd2) ? K_ACC : K_NONE;
          if (f_new) begin
            f_read = 1'b1;
            f_addr = word_addr(M_R, round[2:0], c_partial[2:1]);
          end
        end
      end

      // row i of X, all columns in step, column 7 in slot 0
      S_INVERT: begin
        if (round == 4'd0 && slot == 3'd5) begin
          f_read = 1'b1;
          f_addr = word_addr(M_R, row, m_next[2:1]);
          f_load = L_NEXT;
          f_load_col = m_next[2:0];
        end
        if (round == 4'd0 && slot == 3'd6 && row == 3'd6) begin
          f_write = 1'b1;
          f_addr = word_addr(M_R, 3'd7, 2'd3);
          f_wsrc = W_DIAG;
        end
        if (round == 4'd1 && slot == 3'd1) begin
          f_read = 1'b1;
          f_addr = word_addr(M_X, row, row[2:1]);
          f_load = L_INV;
          f_load_col = row;
        end
        if ((round == 4'd1 && (slot == 3'd3 || slot == 3'd4 || slot == 3'd6)) || (round == 4'd2 && slot == 3'd1)) begin
          f_write = 1'b1;
          f_wsrc = W_ROW;
          f_wrow = row + 3'd1;
          case (slot)
            3'd3: f_wk = 2'd3;
            3'd4: f_wk = 2'd2;
            3'd6: f_wk = 2'd1;
            default: f_wk = 2'd0;
          endcase
          f_addr = word_addr(M_X, row + 3'd1, f_wk);
        end
        if (round != 4'd0 && slot == 3'd5 && m_next <= 4'd7) begin
          f_read = 1'b1;
          f_addr = word_addr(M_R, row, m_next[2:1]);
          f_load = L_NEXT;
          f_load_col = m_next[2:0];
        end

        if (round == 4'd1 && {1'b0, slot} <= 4'd6 - {1'b0, row}) begin
          f_valid = 1'b1;
          f_asrc = slot == 3'd0 ? A_NEXT : A_SCALAR;
          f_bsrc = slot == 3'd0 && row != 3'd6 ? B_RING : B_ACC;
          f_csrc = C_NEG_ZERO;
          f_col = c_invert;
        end
        if (round >= 4'd2 && m_invert <= 4'd7 && {1'b0, slot} <= 4'd7 - m_invert) begin
          f_valid = 1'b1;
          f_asrc = slot == 3'd0 ? A_NEXT : A_SCALAR;
          f_bsrc = B_MEM;
          f_new = slot == 3'd0 || c_invert[0];
          f_csrc = C_RING;
          f_col = c_invert;
          if (f_new) begin
            f_read = 1'b1;
            f_addr = word_addr(M_X, m_invert[2:0], c_invert[2:1]);
          end
        end
        if (round >= 4'd2 && {1'b0, slot} == 4'd8 - m_invert) begin
          f_valid = 1'b1;
          f_asrc = A_INV;
          f_bsrc = B_RING;
          f_csrc = C_NEG_ZERO;
          f_col = c_invert;
          f_sink = K_ACC;
        end
      end

      // last X row from the accumulators, then rows 1 to 7 through them from memory
      S_LOAD: begin
        if (count >= 7'd5 && count <= 7'd8) begin
          f_write = 1'b1;
          f_wsrc = W_ROW;
          f_wk = 2'(7'd8 - count);
          f_wrow = 3'd0;
          f_addr = word_addr(M_X, 3'd0, f_wk);
        end
        if (count >= 7'd9 && count <= 7'd36) begin
          f_read = 1'b1;
          f_addr = word_addr(M_X, load_read[4:2] + 3'd1, load_read[1:0]);
          f_load = L_WORD;
          f_load_k = load_read[1:0];
        end
        if (count == 7'd5) begin
          f_xload = 1'b1;
          f_xload_addr = 3'd0;
        end
        if (count >= 7'd14 && load_xload[1:0] == 2'd0) begin
          f_xload = 1'b1;
          f_xload_addr = load_xload[4:2];
        end
        f_factor_done = count == 7'd39;
      end

      default: begin
      end
    endcase
  end

  // sequencer

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      count <= '0;
      round <= '0;
      slot <= '0;
      phase <= '0;
      row <= '0;
      clear <= 1'b0;
      window_half <= 1'b0;
    end else begin
      count <= count + 7'd1;
      case (state)
        S_IDLE: begin
          if (factor_start) begin
            state <= S_ROOT;
            count <= '0;
          end else if (reduce_start) begin
            state <= S_REDUCE;
            phase <= 4'd6;
            round <= 4'd15;
            clear <= reduce_clear;
          end else if (fwin_valid) begin
            state <= S_WINDOW;
            count <= '0;
            window_half <= fwin_addr[0];
          end
        end

        S_WINDOW: begin
          if (count[0]) begin
            state <= S_IDLE;
          end
        end

        S_REDUCE: begin
          if (phase == 4'd8) begin
            phase <= '0;
            round <= round + 4'd1;
            if (round == 4'd8) begin
              state <= S_IDLE;
            end
          end else begin
            phase <= phase + 4'd1;
          end
        end

        S_ROOT: begin
          if (count == 7'd36) begin
            state <= S_WAIT;
            row <= 3'd0;
          end
        end

        S_WAIT: begin
          if (inv_valid) begin
            if (row == 3'd7) begin
              state <= S_INVERT;
              row <= 3'd6;
              round <= '0;
              slot <= 3'd5;
            end else begin
              state <= S_SCALE;
              count <= '0;
            end
          end
        end

        S_SCALE: begin
          if (count == 7'd22 - 7'(row)) begin
            count <= '0;
            if (row <= 3'd5) begin
              state <= S_PRELOAD;
              row <= row + 3'd2;
            end else begin
              state <= S_WAIT;
              row <= 3'd7;
            end
          end
        end

        S_PRELOAD: begin
          if (count[1:0] == 2'd3 - row[2:1]) begin
            state <= S_PARTIAL;
            round <= '0;
            slot <= '0;
          end
        end

        S_PARTIAL: begin
          slot <= slot == 3'd6 ? 3'd0 : slot + 3'd1;
          if (slot == 3'd6) begin
            round <= round + 4'd1;
            if (round == 4'({1'b0, row} - 4'd2)) begin
              state <= S_WAIT;
              row <= row - 3'd1;
            end
          end
        end

        S_INVERT: begin
          slot <= slot == 3'd6 ? 3'd0 : slot + 3'd1;
          if (slot == 3'd6) begin
            round <= round + 4'd1;
          end
          if (round == 4'd8 - {1'b0, row} && slot == 3'd4) begin
            if (row == 3'd0) begin
              state <= S_LOAD;
              count <= '0;
            end else begin
              row <= row - 3'd1;
              round <= '0;
              slot <= 3'd5;
            end
          end
        end

        S_LOAD: begin
          if (count == 7'd39) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // request register, so the sequencer decode ends at a flop and every
  // access, op and side request leaves one cycle after its fetch slot
  logic       r_valid;
  logic [2:0] r_asrc;
  logic [1:0] r_bsrc;
  logic [1:0] r_csrc;
  logic [2:0] r_col;
  logic       r_new;
  logic [1:0] r_sink;
  logic       r_region;
  logic [2:0] r_row;
  logic       r_read;
  logic       r_write;
  logic [6:0] r_addr;
  logic [2:0] r_wsrc;
  logic [1:0] r_wk;
  logic [2:0] r_wrow;
  logic [2:0] r_load;
  logic [1:0] r_load_k;
  logic [2:0] r_load_col;
  logic       r_rd;
  logic [2:0] r_rd_addr;
  logic       r_xload;
  logic [2:0] r_xload_addr;
  logic       r_root;
  logic       r_inv_last;
  logic       r_reduce_done;
  logic       r_factor_done;
  logic       r_window_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_read <= 1'b0;
      r_write <= 1'b0;
      r_load <= L_NONE;
      r_rd <= 1'b0;
      r_xload <= 1'b0;
      r_root <= 1'b0;
      r_inv_last <= 1'b0;
      r_reduce_done <= 1'b0;
      r_factor_done <= 1'b0;
      r_window_done <= 1'b0;
    end else begin
      r_valid <= f_valid;
      r_read <= f_read;
      r_write <= f_write;
      r_load <= f_load;
      r_rd <= f_rd;
      r_xload <= f_xload;
      r_root <= f_root;
      r_inv_last <= f_inv_last;
      r_reduce_done <= f_reduce_done;
      r_factor_done <= f_factor_done;
      r_window_done <= f_window_done;
    end
  end

  always_ff @(posedge clk) begin
    r_asrc <= f_asrc;
    r_bsrc <= f_bsrc;
    r_csrc <= f_csrc;
    r_col <= f_col;
    r_new <= f_new;
    r_sink <= f_sink;
    r_region <= f_region;
    r_row <= f_row;
    r_addr <= f_addr;
    r_wsrc <= f_wsrc;
    r_wk <= f_wk;
    r_wrow <= f_wrow;
    r_load_k <= f_load_k;
    r_load_col <= f_load_col;
    r_rd_addr <= f_rd_addr;
    r_xload_addr <= f_xload_addr;
  end

  // select
  // a chain's next term is selected seven cycles after the last, as its result
  // leaves the fma, so running sums ride the fma and only finished values are stored

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      l1_load <= L_NONE;
      l2_load <= L_NONE;
    end else begin
      d1_valid <= r_valid;
      d2_valid <= d1_valid;
      l1_load <= r_load;
      l2_load <= l1_load;
    end
  end

  // accumulator entries written by the read now arriving
  logic [7:0] l1_mask;
  logic [7:0] l2_mask;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      l1_mask[e] = (l1_load == L_WORD && 32'(l1_k) == e / 2 && e >= 32'(l1_col)) || (l1_load == L_INV && 32'(l1_col) == e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_mask <= '0;
    end else begin
      l2_mask <= l1_mask;
    end
  end

  always_ff @(posedge clk) begin
    d1_asrc <= r_asrc;
    d1_bsrc <= r_bsrc;
    d1_csrc <= r_csrc;
    d1_col <= r_col;
    d1_new <= r_new;
    d1_sink <= r_sink;
    d1_region <= r_region;
    d1_row <= r_row;
    d2_asrc <= d1_asrc;
    d2_bsrc <= d1_bsrc;
    d2_csrc <= d1_csrc;
    d2_col <= d1_col;
    d2_new <= d1_new;
    d2_sink <= d1_sink;
    d2_region <= d1_region;
    d2_row <= d1_row;
    l1_k <= r_load_k;
    l1_col <= r_load_col;
    l2_half <= l1_col[0];
  end

  logic [31:0] mem_half;
  logic [31:0] mem_other;
  logic [31:0] b_mem;
  logic [31:0] acc_read;
  logic [31:0] opa_next;
  logic [31:0] opb_next;
  logic [31:0] opc_next;

  assign mem_half = d2_col[0] ? mem_rdata[63:32] : mem_rdata[31:0];
  assign mem_other = d2_col[0] ? mem_rdata[31:0] : mem_rdata[63:32];
  assign b_mem = d2_new ? mem_half : hold;
  assign acc_read = acc[d2_col];

  always_comb begin
    case (d2_asrc)
      A_DIVSQRT: opa_next = ds_result;
      A_SCALAR: opa_next = scalar;
      A_NEXT: opa_next = scalar_next;
      A_INV: opa_next = inv_neg;
      A_NEG_RING: opa_next = {~ring[31], ring[30:0]};
      A_NEG_MEM: opa_next = {~b_mem[31], b_mem[30:0]};
      default: opa_next = FP_ONE;
    endcase
    case (d2_bsrc)
      B_RING: opb_next = ring;
      B_ACC: opb_next = acc_read;
      B_ZERO: opb_next = FP_POS_ZERO;
      default: opb_next = b_mem;
    endcase
    case (d2_csrc)
      C_RING: opc_next = ring;
      C_ACC: opc_next = acc_read;
      default: opc_next = FP_NEG_ZERO;
    endcase
  end

  logic operand_clk;

  bgo_clock_gate u_gate_operand (.clk(clk), .enable(d2_valid), .test_enable(test_enable), .gated_clk(operand_clk));

  always_ff @(posedge operand_clk) begin
    if (d2_valid) begin
      opa <= opa_next;
      opb <= opb_next;
      opc <= opc_next;
    end
  end

  // result tags, one-hot sinks
  logic [6:0]      tag_acc;
  logic [6:0]      tag_low;
  logic [6:0]      tag_high;
  logic [6:0]      tag_sqrt;
  logic [6:0][2:0] tag_col;
  logic [6:0]      tag_region;
  logic [6:0][2:0] tag_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      fma_in_valid <= 1'b0;
      tag_acc <= '0;
      tag_low <= '0;
      tag_high <= '0;
      tag_sqrt <= '0;
    end else begin
      fma_in_valid <= d2_valid;
      tag_acc <= {tag_acc[5:0], d2_valid && d2_sink == K_ACC};
      tag_low <= {tag_low[5:0], d2_valid && d2_sink == K_PAIR && !d2_col[0]};
      tag_high <= {tag_high[5:0], d2_valid && d2_sink == K_PAIR && d2_col[0]};
      tag_sqrt <= {tag_sqrt[5:0], d2_valid && d2_sink == K_SQRT};
    end
  end

  always_ff @(posedge clk) begin
    tag_col <= {tag_col[5:0], d2_col};
    tag_region <= {tag_region[5:0], d2_region};
    tag_row <= {tag_row[5:0], d2_row};
  end

  // scalars

  logic scalar_we;
  logic scalar_next_we;
  logic inv_neg_we;
  logic hold_we;
  logic pairlo_we;
  logic sqrt_done;
  logic [31:0] pairlo_next;
  logic scalar_clk;
  logic scalar_next_clk;
  logic inv_neg_clk;
  logic hold_clk;
  logic pairlo_clk;

  assign scalar_we = d2_valid && (d2_asrc == A_NEXT || d2_asrc == A_NEG_RING || d2_asrc == A_NEG_MEM);
  assign scalar_next_we = l2_load == L_NEXT;
  assign inv_neg_we = l2_load == L_INV;
  assign hold_we = d2_valid && d2_new;
  assign sqrt_done = ds_done && !ds_recip;
  assign pairlo_we = sqrt_done || tag_low[6];
  assign pairlo_next = sqrt_done ? ds_result : ring;

  bgo_clock_gate u_gate_scalar (.clk(clk), .enable(scalar_we), .test_enable(test_enable), .gated_clk(scalar_clk));
  bgo_clock_gate u_gate_scalar_next (.clk(clk), .enable(scalar_next_we), .test_enable(test_enable), .gated_clk(scalar_next_clk));
  bgo_clock_gate u_gate_inv_neg (.clk(clk), .enable(inv_neg_we), .test_enable(test_enable), .gated_clk(inv_neg_clk));
  bgo_clock_gate u_gate_hold (.clk(clk), .enable(hold_we), .test_enable(test_enable), .gated_clk(hold_clk));
  bgo_clock_gate u_gate_pairlo (.clk(clk), .enable(pairlo_we), .test_enable(test_enable), .gated_clk(pairlo_clk));

  always_ff @(posedge scalar_clk) begin
    if (scalar_we) begin
      scalar <= opa_next;
    end
  end

  always_ff @(posedge scalar_next_clk) begin
    if (scalar_next_we) begin
      scalar_next <= l2_half ? mem_rdata[63:32] : mem_rdata[31:0];
    end
  end

  always_ff @(posedge inv_neg_clk) begin
    if (inv_neg_we) begin
      inv_neg <= l2_half ? {~mem_rdata[63], mem_rdata[62:32]} : {~mem_rdata[31], mem_rdata[30:0]};
    end
  end

  always_ff @(posedge hold_clk) begin
    if (hold_we) begin
      hold <= mem_other;
    end
  end

  always_ff @(posedge pairlo_clk) begin
    if (pairlo_we) begin
      pairlo <= pairlo_next;
    end
  end

  // accumulators

  logic capture;
  logic window_capture;

  assign capture = state == S_REDUCE && res_q_valid;
  assign window_capture = state == S_IDLE && fwin_valid && fwin_write && !factor_start && !reduce_start;

  // the readout arrives late from the spine, so it takes the last mux level
  logic [7:0][31:0] local_wdata;
  logic [7:0]       local_we;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      local_we[e] = 1'b0;
      local_wdata[e] = ring;
      if (l2_mask[e]) begin
        local_we[e] = 1'b1;
        local_wdata[e] = mem_rdata[32 * (e % 2) +: 32];
      end else if (tag_acc[6] && 32'(tag_col[6]) == e) begin
        local_we[e] = 1'b1;
      end else if (e == 0 && window_capture) begin
        local_we[e] = 1'b1;
        local_wdata[e] = fwin_wdata;
      end else if (e == 7 && r_inv_last) begin
        local_we[e] = 1'b1;
        local_wdata[e] = ds_result;
      end
      acc_we[e] = capture || local_we[e];
      acc_wdata[e] = capture ? res_q_data[32 * e +: 32] : local_wdata[e];
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_acc
    logic        entry_clk;
    logic [31:0] entry;

    bgo_clock_gate u_gate (.clk(clk), .enable(acc_we[e]), .test_enable(test_enable), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      if (acc_we[e]) begin
        entry <= acc_wdata[e];
      end
    end

    assign acc[e] = entry;
  end

  assign xload_data = acc;
  assign fwin_rdata = window_half ? acc[1] : acc[0];

  // divider

  // a pivot on its way to the square root holds off the wait for the next
  // inverse, which would otherwise still see the last one
  logic sqrt_sink;
  logic pivot_pending;

  assign sqrt_sink = ring_valid && tag_sqrt[6];
  assign ds_start = r_root || sqrt_sink || sqrt_done;
  assign ds_op = sqrt_done;
  assign ds_x = r_root ? acc[0] : (sqrt_sink ? ring : ds_result);
  assign inv_valid = ds_recip && !ds_busy && !pivot_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      ds_recip <= 1'b0;
      pivot_pending <= 1'b0;
      not_pd <= 1'b0;
    end else begin
      if (ds_start) begin
        ds_recip <= ds_op;
      end
      if (ds_start && !ds_op) begin
        pivot_pending <= 1'b0;
      end else if (f_root || (f_valid && f_sink == K_SQRT)) begin
        pivot_pending <= 1'b1;
      end
      if (state == S_IDLE && factor_start) begin
        not_pd <= 1'b0;
      end else if (ds_start && !ds_op && !positive(ds_x)) begin
        not_pd <= 1'b1;
      end
    end
  end

  assign factor_not_pd = not_pd;

  // memory port

  // a pair sink leaves as one word when its odd column arrives
  logic        pair_write;
  logic        merge_write;
  logic        port_ce;
  logic        port_we;
  logic [6:0]  port_addr;
  logic [63:0] port_wdata;
  logic [63:0] r_wdata;
  logic [31:0] row_lo;
  logic [31:0] row_hi;
  logic        port_clk;

  assign pair_write = tag_high[6];
  assign merge_write = l2_load == L_MERGE;

  assign row_lo = {1'b0, r_wk, 1'b0} < {1'b0, r_wrow} ? FP_POS_ZERO : acc[{r_wk, 1'b0}];
  assign row_hi = {1'b0, r_wk, 1'b1} < {1'b0, r_wrow} ? FP_POS_ZERO : acc[{r_wk, 1'b1}];

  always_comb begin
    case (r_wsrc)
      W_INV_LO: r_wdata = {FP_POS_ZERO, ds_result};
      W_INV_HI: r_wdata = {ds_result, FP_POS_ZERO};
      W_DIAG: r_wdata = {pairlo, FP_POS_ZERO};
      W_ROW: r_wdata = {row_hi, row_lo};
      default: r_wdata = '0;
    endcase
  end

  always_comb begin
    port_ce = r_read || r_write;
    port_we = r_write;
    port_addr = r_addr;
    port_wdata = r_wdata;
    if (pair_write) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      port_addr = word_addr(tag_region[6] ? M_R : M_G, tag_row[6], tag_col[6][2:1]);
      port_wdata = {ring, pairlo};
    end else if (merge_write) begin
      port_ce = 1'b1;
      port_we = 1'b1;
      // the address register still holds the word read for the merge
      port_addr = mem_addr;
      port_wdata = window_half ? {acc[0], mem_rdata[31:0]} : {mem_rdata[63:32], acc[0]};
    end
  end

  bgo_clock_gate u_gate_port (.clk(clk), .enable(port_ce), .test_enable(test_enable), .gated_clk(port_clk));

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= port_ce;
      mem_we <= port_we;
    end
  end

  always_ff @(posedge port_clk) begin
    if (port_ce) begin
      mem_addr <= port_addr;
      mem_wdata <= port_wdata;
    end
  end

  // outputs

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_en <= 1'b0;
      xload_en <= 1'b0;
      reduce_done <= 1'b0;
      factor_done <= 1'b0;
      fwin_done <= 1'b0;
    end else begin
      rd_en <= r_rd;
      xload_en <= r_xload;
      reduce_done <= r_reduce_done;
      factor_done <= r_factor_done;
      fwin_done <= r_window_done;
    end
  end

  always_ff @(posedge clk) begin
    if (r_rd) begin
      rd_addr <= {2'b00, r_rd_addr};
    end
    if (r_xload) begin
      xload_addr <= r_xload_addr;
    end
  end

endmodule
