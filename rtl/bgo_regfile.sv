module bgo_regfile #(
  parameter int LANES = bgo_pkg::LANES
) (
  input  logic clk,
  input  logic test_enable,

  // lane write-back, entries 0 to 15
  input  logic [LANES-1:0] write_enable,
  input  logic [LANES-1:0][3:0] write_addr,
  input  logic [LANES-1:0][31:0] write_data,

  // x load, entries 16 to 23
  input  logic load_enable,
  input  logic [2:0] load_addr,
  input  logic [31:0] load_data,

  // addend read per lane, entries 0 to 15
  input  logic [LANES-1:0][3:0] addend_addr,
  output logic [LANES-1:0][31:0] addend_data,

  // x or sum operand read per lane, entries 8 to 23
  input  logic [LANES-1:0][4:0] operand_addr,
  output logic [LANES-1:0][31:0] operand_data,

  // readout, entries 0 to 23
  input  logic [4:0] readout_addr,
  output logic [31:0] readout_data
);

  localparam int ENTRIES = 24;
  localparam int SUM_ENTRIES = 16;
  localparam int X_BASE = 16;
  localparam int OPERAND_BASE = 8;

  logic [31:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_clk;
  logic [31:0] entry_next [ENTRIES];

  // partial sum entries
  for (genvar e = 0; e < SUM_ENTRIES; e++) begin : g_sum_entry
    // a higher lane wins a collision, which legal use never causes
    always_comb begin
      entry_enable[e] = 1'b0;
      entry_next[e] = write_data[0];
      for (int l = 0; l < LANES; l++) begin
        if (write_enable[l] && write_addr[l] == 4'(e)) begin
          entry_enable[e] = 1'b1;
          entry_next[e] = write_data[l];
        end
      end
    end
  end

  // x entries
  for (genvar e = X_BASE; e < ENTRIES; e++) begin : g_x_entry
    always_comb begin
      entry_enable[e] = load_enable && load_addr == 3'(e - X_BASE);
      entry_next[e] = load_data;
    end
  end

  // entry flops, one clock gate each
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    bgo_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[e]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[e])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= entry_next[e];
    end

    assign entry[e] = value;
  end

  // lane read ports
  for (genvar l = 0; l < LANES; l++) begin : g_lane_read
    always_comb begin
      addend_data[l] = '0;
      for (int e = 0; e < SUM_ENTRIES; e++) begin
        addend_data[l] = addend_data[l] | ({32{addend_addr[l] == 4'(e)}} & entry[e]);
      end
    end

    always_comb begin
      operand_data[l] = '0;
      for (int e = OPERAND_BASE; e < ENTRIES; e++) begin
        operand_data[l] = operand_data[l] | ({32{operand_addr[l] == 5'(e)}} & entry[e]);
      end
    end
  end

  // readout port
  always_comb begin
    readout_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      readout_data = readout_data | ({32{readout_addr == 5'(e)}} & entry[e]);
    end
  end

endmodule
