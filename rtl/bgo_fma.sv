module bgo_fma (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result
);

  // valid chain
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  assign out_valid = valid6;

  // stage clocks
  logic clk1;
  logic clk2;
  logic clk3;
  logic clk4;
  logic clk5;
  logic clk6;

  bgo_clock_gate u_gate1 (.clk(clk), .enable(in_valid), .test_enable(test_enable), .gated_clk(clk1));
  bgo_clock_gate u_gate2 (.clk(clk), .enable(valid1), .test_enable(test_enable), .gated_clk(clk2));
  bgo_clock_gate u_gate3 (.clk(clk), .enable(valid2), .test_enable(test_enable), .gated_clk(clk3));
  bgo_clock_gate u_gate4 (.clk(clk), .enable(valid3), .test_enable(test_enable), .gated_clk(clk4));
  bgo_clock_gate u_gate5 (.clk(clk), .enable(valid4), .test_enable(test_enable), .gated_clk(clk5));
  bgo_clock_gate u_gate6 (.clk(clk), .enable(valid5), .test_enable(test_enable), .gated_clk(clk6));

  // stage 1: unpack, exponents, booth rows, four csa levels

  // operand fields
  logic       a_sign;
  logic       b_sign;
  logic       c_sign;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [7:0] c_exp;
  logic       a_zero;
  logic       b_zero;
  logic       c_zero;
  logic       a_inf;
  logic       b_inf;
  logic       c_inf;
  logic       a_nan;
  logic       b_nan;
  logic       c_nan;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign c_sign = c[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign c_exp = c[30:23];

  // subnormal inputs read as zero
  assign a_zero = a_exp == 8'h00;
  assign b_zero = b_exp == 8'h00;
  assign c_zero = c_exp == 8'h00;
  assign a_inf = a_exp == 8'hff && a[22:0] == '0;
  assign b_inf = b_exp == 8'hff && b[22:0] == '0;
  assign c_inf = c_exp == 8'hff && c[22:0] == '0;
  assign a_nan = a_exp == 8'hff && a[22:0] != '0;
  assign b_nan = b_exp == 8'hff && b[22:0] != '0;
  assign c_nan = c_exp == 8'hff && c[22:0] != '0;

  // mantissas, zero for zero operands
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic [23:0] c_man;

  assign a_man = a_zero ? '0 : {1'b1, a[22:0]};
  assign b_man = b_zero ? '0 : {1'b1, b[22:0]};
  assign c_man = c_zero ? '0 : {1'b1, c[22:0]};

  // special results
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic invalid;
  logic special;
  logic special_sign;
  logic special_ones;

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;
  assign invalid = a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf) | (product_inf & c_inf & (product_sign ^ c_sign));
  assign special = invalid | product_inf | c_inf | (product_zero & c_zero);
  assign special_ones = invalid | product_inf | c_inf;

  always_comb begin
    if (invalid) begin
      special_sign = 1'b0;
    end else if (product_inf) begin
      special_sign = product_sign;
    end else if (c_inf) begin
      special_sign = c_sign;
    end else begin
      special_sign = product_sign & c_sign;
    end
  end

  // alignment of c against the product
  // the 74-bit window has the product's lsb weight at bit 0 and c's lsb at
  // bit 50 - shift, and exp_base is the biased exponent of a sum whose leading
  // one sits at bit 73
  logic signed [10:0] exp_sum;
  logic signed [10:0] shift_raw;
  logic               c_big;
  logic [6:0]         c_shift;
  logic signed [10:0] exp_base;

  assign exp_sum = 11'(a_exp) + 11'(b_exp) - 11'sd100;
  assign shift_raw = exp_sum - 11'(c_exp);

  // c too far above the product anchors the window on c, the product then
  // rounds away as if it were a sticky bit
  assign c_big = (shift_raw < 0 || product_zero) && !c_zero;

  always_comb begin
    if (c_big || shift_raw < 0) begin
      c_shift = 7'd0;
    end else if (shift_raw > 11'sd74) begin
      c_shift = 7'd74;
    end else begin
      c_shift = 7'(shift_raw);
    end
  end

  assign exp_base = c_big ? 11'(c_exp) : exp_sum;

  // radix-4 booth digits of b
  logic [26:0] b_bits;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_neg;
  logic [24:0] digit_row [13];

  assign b_bits = {2'b00, b_man, 1'b0};

  for (genvar i = 0; i < 13; i++) begin : g_booth
    logic [2:0] triple;

    assign triple = b_bits[2*i+2:2*i];
    assign digit_one[i] = triple[1] ^ triple[0];
    assign digit_two[i] = (triple == 3'b100) || (triple == 3'b011);
    assign digit_neg[i] = triple[2];
    assign digit_row[i] = (({25{digit_one[i]}} & {1'b0, a_man}) | ({25{digit_two[i]}} & {a_man, 1'b0})) ^ {25{digit_neg[i]}};
  end

  // partial product rows, sign extension folded into constant ones
  logic [47:0] rows [13];

  assign rows[0] = 48'({~digit_neg[0], digit_neg[0], digit_neg[0], digit_row[0]});

  for (genvar i = 1; i < 11; i++) begin : g_rows
    assign rows[i] = 48'({1'b1, ~digit_neg[i], digit_row[i], 1'b0, digit_neg[i-1]}) << (2 * i - 2);
  end

  assign rows[11] = {~digit_neg[11], digit_row[11], 1'b0, digit_neg[10], 20'd0};
  assign rows[12] = {digit_row[12][23:0], 1'b0, digit_neg[11], 22'd0};

  // csa levels 1 to 4, 13 rows to 3
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    bgo_csa u_csa (.x(rows[3*i]), .y(rows[3*i+1]), .z(rows[3*i+2]), .sum(level1[2*i]), .carry(level1[2*i+1]));
  end

  assign level1[8] = rows[12];

  for (genvar i = 0; i < 3; i++) begin : g_level2
    bgo_csa u_csa (.x(level1[3*i]), .y(level1[3*i+1]), .z(level1[3*i+2]), .sum(level2[2*i]), .carry(level2[2*i+1]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    bgo_csa u_csa (.x(level2[3*i]), .y(level2[3*i+1]), .z(level2[3*i+2]), .sum(level3[2*i]), .carry(level3[2*i+1]));
  end

  bgo_csa u_csa_level4 (.x(level3[0]), .y(level3[1]), .z(level3[2]), .sum(level4[0]), .carry(level4[1]));

  assign level4[2] = level3[3];

  // stage 1 registers
  logic [47:0]        s1_rows [3];
  logic [23:0]        s1_c_man;
  logic [6:0]         s1_c_shift;
  logic signed [10:0] s1_exp_base;
  logic               s1_sub;
  logic               s1_product_sign;
  logic               s1_c_sign;
  logic               s1_special;
  logic               s1_special_sign;
  logic               s1_special_ones;
  logic               s1_special_quiet;

  always_ff @(posedge clk1) begin
    if (in_valid) begin
      s1_rows[0] <= level4[0];
      s1_rows[1] <= level4[1];
      s1_rows[2] <= level4[2];
      s1_c_man <= c_man;
      s1_c_shift <= c_shift;
      s1_exp_base <= exp_base;
      s1_sub <= product_sign ^ c_sign;
      s1_product_sign <= product_sign;
      s1_c_sign <= c_sign;
      s1_special <= special;
      s1_special_sign <= special_sign;
      s1_special_ones <= special_ones;
      s1_special_quiet <= invalid;
    end
  end

  // stage 2: last csa level, product adder, c alignment

  logic [47:0] final_sum;
  logic [47:0] final_carry;
  logic [47:0] product;

  bgo_csa u_csa_level5 (.x(s1_rows[0]), .y(s1_rows[1]), .z(s1_rows[2]), .sum(final_sum), .carry(final_carry));

  assign product = final_sum + final_carry;

  // c in a 74-bit window over the product, plus one sticky bit below it
  logic [97:0] c_wide;
  logic [74:0] c_window;

  assign c_wide = {s1_c_man, 74'd0} >> s1_c_shift;
  assign c_window = {c_wide[97:24], |c_wide[23:0]};

  // stage 2 registers
  logic [47:0]        s2_product;
  logic [74:0]        s2_c_window;
  logic signed [10:0] s2_exp_base;
  logic               s2_sub;
  logic               s2_product_sign;
  logic               s2_c_sign;
  logic               s2_special;
  logic               s2_special_sign;
  logic               s2_special_ones;
  logic               s2_special_quiet;

  always_ff @(posedge clk2) begin
    if (valid1) begin
      s2_product <= product;
      s2_c_window <= c_window ^ {75{s1_sub}};
      s2_exp_base <= s1_exp_base;
      s2_sub <= s1_sub;
      s2_product_sign <= s1_product_sign;
      s2_c_sign <= s1_c_sign;
      s2_special <= s1_special;
      s2_special_sign <= s1_special_sign;
      s2_special_ones <= s1_special_ones;
      s2_special_quiet <= s1_special_quiet;
    end
  end

  // stage 3: wide add and magnitude

  // the sum and the sum plus one share one carry tree, and for a subtract
  // with a negative result the magnitude is the complement of the plain sum
  logic [75:0] product_wide;
  logic [75:0] c_wide_operand;
  logic [74:0] plain_sum;
  logic [75:0] difference;
  logic        negative;
  logic [74:0] magnitude;

  assign product_wide = {27'd0, s2_product, 1'b0};
  assign c_wide_operand = {s2_sub, s2_c_window};

  bgo_compound_add #(.WIDTH(76)) u_add (.a(product_wide), .b(c_wide_operand), .sum(plain_sum), .sum_plus_one(difference));

  assign negative = s2_sub & difference[75];

  always_comb begin
    if (!s2_sub) begin
      magnitude = plain_sum[74:0];
    end else if (negative) begin
      magnitude = ~plain_sum[74:0];
    end else begin
      magnitude = difference[74:0];
    end
  end

  // stage 3 registers
  logic [74:0]        s3_magnitude;
  logic               s3_sign;
  logic signed [10:0] s3_exp_base;
  logic               s3_special;
  logic               s3_special_sign;
  logic               s3_special_ones;
  logic               s3_special_quiet;

  always_ff @(posedge clk3) begin
    if (valid2) begin
      s3_magnitude <= magnitude;
      s3_sign <= negative ? s2_c_sign : s2_product_sign;
      s3_exp_base <= s2_exp_base;
      s3_special <= s2_special;
      s3_special_sign <= s2_special_sign;
      s3_special_ones <= s2_special_ones;
      s3_special_quiet <= s2_special_quiet;
    end
  end

  // stage 4: leading-zero count

  logic [6:0] lead_zeros;
  logic       sum_zero;

  bgo_lzc #(.WIDTH(75)) u_lzc (.value(s3_magnitude), .count(lead_zeros), .zero(sum_zero));

  // stage 4 registers
  logic [74:0]        s4_magnitude;
  logic [6:0]         s4_lead_zeros;
  logic               s4_sign;
  logic signed [10:0] s4_exp;
  logic               s4_special;
  logic               s4_special_sign;
  logic               s4_special_ones;
  logic               s4_special_quiet;

  // exact cancellation gives +0
  always_ff @(posedge clk4) begin
    if (valid3) begin
      s4_magnitude <= s3_magnitude;
      s4_lead_zeros <= lead_zeros;
      s4_sign <= s3_sign & ~sum_zero;
      s4_exp <= s3_exp_base - 11'(lead_zeros);
      s4_special <= s3_special;
      s4_special_sign <= s3_special_sign;
      s4_special_ones <= s3_special_ones;
      s4_special_quiet <= s3_special_quiet;
    end
  end

  // stage 5: normalise, round decision, range

  logic [74:0] normalised;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic        round_carry;
  logic        underflow;
  logic        overflow;

  assign normalised = s4_magnitude << s4_lead_zeros;
  assign round_bit = normalised[50];
  assign sticky = |normalised[49:0];
  assign round_up = round_bit & (sticky | normalised[51]);

  // rounding an all-ones fraction up carries into the exponent
  assign round_carry = round_up & (&normalised[73:51]);
  assign underflow = round_carry ? s4_exp < 0 : s4_exp <= 0;
  assign overflow = round_carry ? s4_exp >= 11'sd254 : s4_exp >= 11'sd255;

  // stage 5 registers
  logic [22:0] s5_fraction;
  logic        s5_round_up;
  logic        s5_round_carry;
  logic [7:0]  s5_exp;
  logic        s5_zero;
  logic        s5_overflow;
  logic        s5_sign;
  logic        s5_special;
  logic        s5_special_sign;
  logic        s5_special_ones;
  logic        s5_special_quiet;

  always_ff @(posedge clk5) begin
    if (valid4) begin
      s5_fraction <= normalised[73:51];
      s5_round_up <= round_up;
      s5_round_carry <= round_carry;
      s5_exp <= s4_exp[7:0];
      s5_zero <= ~normalised[74] | underflow;
      s5_overflow <= overflow;
      s5_sign <= s4_sign;
      s5_special <= s4_special;
      s5_special_sign <= s4_special_sign;
      s5_special_ones <= s4_special_ones;
      s5_special_quiet <= s4_special_quiet;
    end
  end

  // stage 6: round and pack

  logic [22:0] rounded;
  logic [7:0]  exp_final;
  logic [31:0] packed_result;

  // the carry out of the fraction is dropped, the exponent takes it
  assign rounded = s5_fraction + 23'(s5_round_up);
  assign exp_final = s5_exp + 8'(s5_round_carry);

  always_comb begin
    if (s5_special) begin
      packed_result = {s5_special_sign, {8{s5_special_ones}}, s5_special_quiet, 22'd0};
    end else if (s5_zero) begin
      packed_result = {s5_sign, 31'd0};
    end else if (s5_overflow) begin
      packed_result = {s5_sign, 8'hff, 23'd0};
    end else begin
      packed_result = {s5_sign, exp_final, rounded};
    end
  end

  always_ff @(posedge clk6) begin
    if (valid5) begin
      result <= packed_result;
    end
  end

endmodule
