module bgo_divsqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic        op,
  input  logic [31:0] x,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam int STEPS = 25;

  // control
  logic       accept;
  logic [4:0] step;
  logic       iterate;
  logic       finish;

  assign accept = start & ~busy;
  assign iterate = busy & (step != 5'(STEPS));
  assign finish = busy & (step == 5'(STEPS));

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= finish;
      if (accept) begin
        busy <= 1'b1;
        step <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (iterate) begin
        step <= step + 5'd1;
      end
    end
  end

  // register group clocks
  logic load_clk;
  logic work_clk;
  logic result_clk;

  bgo_clock_gate u_gate_load (.clk(clk), .enable(accept), .test_enable(test_enable), .gated_clk(load_clk));
  bgo_clock_gate u_gate_work (.clk(clk), .enable(accept | iterate), .test_enable(test_enable), .gated_clk(work_clk));
  bgo_clock_gate u_gate_result (.clk(clk), .enable(finish), .test_enable(test_enable), .gated_clk(result_clk));

  // operand decode
  logic       x_sign;
  logic [7:0] x_exp;
  logic       x_zero;
  logic       x_inf;
  logic       x_nan;
  logic       x_power;

  assign x_sign = x[31];
  assign x_exp = x[30:23];
  assign x_zero = x_exp == 8'h00;
  assign x_inf = x_exp == 8'hff && x[22:0] == '0;
  assign x_nan = x_exp == 8'hff && x[22:0] != '0;
  assign x_power = x[22:0] == '0;

  // special results, sign and all-ones exponent and quiet bit
  logic special;
  logic special_sign;
  logic special_ones;
  logic special_quiet;

  always_comb begin
    special = 1'b1;
    special_sign = x_sign;
    special_ones = 1'b0;
    special_quiet = 1'b0;
    if (x_nan || (!op && x_sign && !x_zero)) begin
      special_sign = 1'b0;
      special_ones = 1'b1;
      special_quiet = 1'b1;
    end else if (x_zero) begin
      special_ones = op;
    end else if (x_inf) begin
      special_ones = !op;
    end else begin
      special = 1'b0;
    end
  end

  // result exponent before rounding
  // sqrt takes floor((e + 127) / 2), recip 253 - e, or 254 - e for a power of two
  logic signed [9:0] exp_start;

  always_comb begin
    if (!op) begin
      exp_start = 10'((9'(x_exp) + 9'd127) >> 1);
    end else if (x_power) begin
      exp_start = 10'sd254 - 10'(x_exp);
    end else begin
      exp_start = 10'sd253 - 10'(x_exp);
    end
  end

  // sqrt radicand as 13 bit pairs, odd exponents shifted one place further
  // recip keeps the divisor in the same register
  logic [25:0] operand_start;

  always_comb begin
    if (!op) begin
      operand_start = x_exp[0] ? {1'b0, 1'b1, x[22:0], 1'b0} : {1'b1, x[22:0], 2'b00};
    end else begin
      operand_start = {2'b00, 1'b1, x[22:0]};
    end
  end

  // load registers
  logic              op_reg;
  logic              sign_reg;
  logic              power_reg;
  logic signed [9:0] exp_reg;
  logic              special_reg;
  logic              special_sign_reg;
  logic              special_ones_reg;
  logic              special_quiet_reg;

  always_ff @(posedge load_clk) begin
    if (accept) begin
      op_reg <= op;
      sign_reg <= x_sign;
      power_reg <= op & x_power;
      exp_reg <= exp_start;
      special_reg <= special;
      special_sign_reg <= special_sign;
      special_ones_reg <= special_ones;
      special_quiet_reg <= special_quiet;
    end
  end

  // one result bit per step, restoring
  // sqrt: remainder * 4 + next pair against root * 4 + 1
  // recip: remainder * 2 against the divisor, starting from 1.0
  logic [26:0] remainder;
  logic [24:0] root;
  logic [25:0] operand;
  logic [26:0] partial;
  logic [26:0] trial;
  logic [27:0] difference;
  logic        result_bit;

  always_comb begin
    if (!op_reg) begin
      partial = {remainder[24:0], operand[25:24]};
      trial = {root[24:0], 2'b01};
    end else begin
      partial = {remainder[25:0], 1'b0};
      trial = {1'b0, operand};
    end
  end

  assign difference = {1'b0, partial} - {1'b0, trial};
  assign result_bit = ~difference[27];

  always_ff @(posedge work_clk) begin
    if (accept) begin
      remainder <= op ? 27'h080_0000 : 27'd0;
      root <= '0;
      operand <= operand_start;
    end else if (iterate) begin
      remainder <= result_bit ? difference[26:0] : partial;
      root <= {root[23:0], result_bit};
      if (!op_reg) begin
        operand <= {operand[23:0], 2'b00};
      end
    end
  end

  // round to nearest even, the last bit is the round bit
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exp_final;
  logic [31:0]       packed_result;

  assign sticky = remainder != '0;
  assign round_up = root[0] & (sticky | root[1]);
  assign rounded = 24'(root[23:1]) + 24'(round_up);
  assign exp_final = exp_reg + 10'(rounded[23]);

  always_comb begin
    if (special_reg) begin
      packed_result = {special_sign_reg, {8{special_ones_reg}}, special_quiet_reg, 22'd0};
    end else if (power_reg) begin
      packed_result = exp_reg <= 0 ? {sign_reg, 31'd0} : {sign_reg, exp_reg[7:0], 23'd0};
    end else if (exp_final <= 0) begin
      packed_result = {sign_reg, 31'd0};
    end else begin
      packed_result = {sign_reg, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge result_clk) begin
    if (finish) begin
      result <= packed_result;
    end
  end

endmodule
