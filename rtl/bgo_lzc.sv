module bgo_lzc #(
  parameter int WIDTH = 75,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,
  output logic                  zero
);

  localparam int SIZE = 1 << COUNT_BITS;

  logic [SIZE-1:0] padded;

  assign padded = SIZE'(value) << (SIZE - WIDTH);

  // node n of a level covers padded bits n * 2^level upwards
  for (genvar l = 0; l <= COUNT_BITS; l++) begin : g_level
    localparam int NODES = SIZE >> l;

    logic [NODES-1:0]                 found;
    logic [NODES-1:0][COUNT_BITS-1:0] position;

    if (l == 0) begin : g_leaf
      assign found = padded;
      assign position = '0;
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_pair
        assign found[n] = g_level[l-1].found[2*n+1] | g_level[l-1].found[2*n];
        assign position[n] = g_level[l-1].found[2*n+1] ? g_level[l-1].position[2*n+1] : (g_level[l-1].position[2*n] | COUNT_BITS'(1 << (l - 1)));
      end
    end
  end

  assign count = g_level[COUNT_BITS].position[0];
  assign zero = ~g_level[COUNT_BITS].found[0];

endmodule
