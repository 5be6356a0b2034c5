module bgo_lane (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [2:0] tile_id,

  // port registers of this lane
  input  logic [9:0] op_ctl,
  input  logic [31:0] op_a,
  input  logic [31:0] op_b,

  // register file reads in the read stage
  output logic [3:0] addend_addr,
  input  logic [31:0] addend_data,
  output logic [4:0] operand_addr,
  input  logic [31:0] operand_data,

  // write-back
  output logic write_enable,
  output logic [3:0] write_addr,
  output logic [31:0] write_data,

  // q readout request
  output logic readout_request,
  output logic [3:0] readout_entry
);

  localparam int WRITE_STAGE = bgo_pkg::FMA_LATENCY;
  localparam int READOUT_STAGE = bgo_pkg::FMA_LATENCY + 1;

  // op decode
  logic [1:0] kind;
  logic [3:0] entry;
  logic [2:0] term;
  logic first;

  assign kind = op_ctl[9:8];
  assign entry = op_ctl[7:4];
  assign term = op_ctl[3:1];
  assign first = op_ctl[0];

  logic skipped;
  logic execute;
  logic row_start;
  logic last_term;

  assign skipped = kind == bgo_pkg::KIND_APPLY && term > tile_id;
  assign execute = kind != bgo_pkg::KIND_IDLE && !skipped;
  assign row_start = kind == bgo_pkg::KIND_GRAM && entry[2:0] == 3'd0;
  assign last_term = kind == bgo_pkg::KIND_APPLY && term == 3'd7;

  // register file addresses
  assign addend_addr = entry;

  // an apply op reads x entry 16 + term, a sum op reads entry + 8
  always_comb begin
    if (kind == bgo_pkg::KIND_APPLY) begin
      operand_addr = {2'b10, term};
    end else begin
      operand_addr = {entry[3], !entry[3], entry[2:0]};
    end
  end

  // held b operand
  logic held_clk;
  logic [31:0] held_b;

  bgo_clock_gate u_held_gate (
    .clk(clk),
    .enable(row_start),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_b <= op_b;
  end

  // operand select
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [31:0] c_next;

  always_comb begin
    case (kind)
      bgo_pkg::KIND_APPLY: begin
        a_next = op_a;
        b_next = operand_data;
        c_next = first ? bgo_pkg::FP_NEG_ZERO : addend_data;
      end
      bgo_pkg::KIND_SUM: begin
        a_next = operand_data;
        b_next = bgo_pkg::FP_ONE;
        c_next = addend_data;
      end
      default: begin
        a_next = op_a;
        b_next = row_start ? op_b : held_b;
        c_next = first ? bgo_pkg::FP_POS_ZERO : addend_data;
      end
    endcase
  end

  // operand registers
  logic operand_clk;
  logic operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  bgo_clock_gate u_operand_gate (
    .clk(clk),
    .enable(execute),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= a_next;
    operand_b <= b_next;
    operand_c <= c_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= execute;
    end
  end

  bgo_fma u_fma (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(operand_valid),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .out_valid(write_enable),
    .result(write_data)
  );

  // entry and readout request alongside the fma
  logic [3:0] entry_pipe [READOUT_STAGE + 1];
  logic [READOUT_STAGE:0] request_pipe;

  always_ff @(posedge clk) begin
    entry_pipe[0] <= entry;
    for (int s = 1; s <= READOUT_STAGE; s++) begin
      entry_pipe[s] <= entry_pipe[s - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_pipe <= '0;
    end else begin
      request_pipe <= {request_pipe[READOUT_STAGE - 1:0], last_term};
    end
  end

  assign write_addr = entry_pipe[WRITE_STAGE];
  assign readout_request = request_pipe[READOUT_STAGE];
  assign readout_entry = entry_pipe[READOUT_STAGE];

endmodule
