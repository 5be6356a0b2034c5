module bgo_tile (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic [32*bgo_pkg::LANES-1:0] op_a,
  input  logic [32*bgo_pkg::LANES-1:0] op_b,
  input  logic [10*bgo_pkg::LANES-1:0] op_ctl,
  input  logic ld_en,
  input  logic [2:0] ld_addr,
  input  logic rd_en,
  input  logic [4:0] rd_addr,
  output logic res_valid,
  output logic [31:0] res_data,
  input  logic scan_en,
  input  logic test_mode,
  // scan is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int LANES = bgo_pkg::LANES;

  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = 4'b0;

  // port registers
  logic rst_n_port;
  logic reset;
  logic [2:0] tile_id_port;
  logic [LANES-1:0][31:0] op_a_port;
  logic [LANES-1:0][31:0] op_b_port;
  logic [LANES-1:0][1:0] kind_port;
  logic [LANES-1:0][7:0] field_port;
  logic ld_en_port;
  logic [2:0] ld_addr_port;
  logic rd_en_port;
  logic [4:0] rd_addr_port;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  assign reset = !rst_n_port;

  always_ff @(posedge clk) begin
    tile_id_port <= tile_id;
    op_a_port <= op_a;
    op_b_port <= op_b;
    ld_addr_port <= ld_addr;
    rd_addr_port <= rd_addr;
    for (int l = 0; l < LANES; l++) begin
      field_port[l] <= op_ctl[10*l +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kind_port <= '0;
      ld_en_port <= 1'b0;
      rd_en_port <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        kind_port[l] <= op_ctl[10*l + 8 +: 2];
      end
      ld_en_port <= ld_en;
      rd_en_port <= rd_en;
    end
  end

  // lanes
  logic [LANES-1:0][3:0] addend_addr;
  logic [LANES-1:0][31:0] addend_data;
  logic [LANES-1:0][4:0] operand_addr;
  logic [LANES-1:0][31:0] operand_data;
  logic [LANES-1:0] write_enable;
  logic [LANES-1:0][3:0] write_addr;
  logic [LANES-1:0][31:0] write_data;
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0][3:0] lane_entry;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bgo_lane u_lane (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .tile_id(tile_id_port),
      .op_ctl({kind_port[l], field_port[l]}),
      .op_a(op_a_port[l]),
      .op_b(op_b_port[l]),
      .addend_addr(addend_addr[l]),
      .addend_data(addend_data[l]),
      .operand_addr(operand_addr[l]),
      .operand_data(operand_data[l]),
      .write_enable(write_enable[l]),
      .write_addr(write_addr[l]),
      .write_data(write_data[l]),
      .readout_request(lane_request[l]),
      .readout_entry(lane_entry[l])
    );
  end

  // register file
  logic [4:0] readout_addr;
  logic [31:0] readout_data;

  bgo_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .clk(clk),
    .test_enable(test_enable),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .load_enable(ld_en_port),
    .load_addr(ld_addr_port),
    .load_data(op_b_port[0]),
    .addend_addr(addend_addr),
    .addend_data(addend_data),
    .operand_addr(operand_addr),
    .operand_data(operand_data),
    .readout_addr(readout_addr),
    .readout_data(readout_data)
  );

  // readout select, a q readout never meets rd_en in legal use
  logic queue_request;
  logic [3:0] queue_entry;

  assign queue_request = |lane_request;

  always_comb begin
    queue_entry = lane_entry[LANES-1];
    for (int l = LANES - 2; l >= 0; l--) begin
      if (lane_request[l]) begin
        queue_entry = lane_entry[l];
      end
    end
  end

  assign readout_addr = queue_request ? {1'b0, queue_entry} : rd_addr_port;

  // result registers
  logic result_enable;
  logic result_clk;

  assign result_enable = queue_request | rd_en_port;

  bgo_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= readout_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_enable;
    end
  end

endmodule
