package bgo_pkg;

  // lanes per tile, 2 planned and 1 accepted
`ifdef BGO_LANES
  localparam int LANES = `BGO_LANES;
`else
  localparam int LANES = 2;
`endif

  localparam int TILES = 8;

  localparam int FMA_LATENCY = 6;

  // op_ctl kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_GRAM = 2'd1;
  localparam logic [1:0] KIND_APPLY = 2'd2;
  localparam logic [1:0] KIND_SUM = 2'd3;

  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7fc0_0000;

endpackage
