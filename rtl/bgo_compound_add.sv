module bgo_compound_add #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-2:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  // the top bit needs only the carry into it
  localparam int SPAN = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // sklansky prefix tree, after level l every bit below 2^l holds the group
  // generate and propagate of the bits from it down to bit 0
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [SPAN-1:0] group_generate;
    logic [SPAN-1:0] group_propagate;

    if (l == 0) begin : g_bits
      assign group_generate = a[SPAN-1:0] & b[SPAN-1:0];
      assign group_propagate = half_sum[SPAN-1:0];
    end else begin : g_merge
      for (genvar i = 0; i < SPAN; i++) begin : g_bit
        if (((i >> (l - 1)) & 1) == 1) begin : g_node
          localparam int J = ((i >> (l - 1)) << (l - 1)) - 1;

          assign group_generate[i] = g_level[l-1].group_generate[i] | (g_level[l-1].group_propagate[i] & g_level[l-1].group_generate[J]);
          assign group_propagate[i] = g_level[l-1].group_propagate[i] & g_level[l-1].group_propagate[J];
        end else begin : g_pass
          assign group_generate[i] = g_level[l-1].group_generate[i];
          assign group_propagate[i] = g_level[l-1].group_propagate[i];
        end
      end
    end
  end

  // carry into bit i is the group generate of bits i-1 down to 0, with a carry
  // in of one the group propagate joins it
  // the plain sum is only needed without its top bit
  logic [WIDTH-2:0] carry;
  logic [WIDTH-1:0] carry_plus_one;

  assign carry = {g_level[LEVELS].group_generate[SPAN-2:0], 1'b0};
  assign carry_plus_one = {g_level[LEVELS].group_generate | g_level[LEVELS].group_propagate, 1'b1};

  assign sum = half_sum[WIDTH-2:0] ^ carry;
  assign sum_plus_one = half_sum ^ carry_plus_one;

endmodule
