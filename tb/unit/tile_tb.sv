`timescale 1ns/1ps

module tile_tb;

  parameter int TILE_ID = 5;

  localparam int LANES = bgo_pkg::LANES;
  localparam int CYCLES = 1000;
  localparam int GRAM_ROWS = 6;
  localparam int APPLY_ROWS = 20;
  localparam int LATE_ROWS = 6;
  localparam int AFTER_ROWS = 4;
  localparam logic [31:0] NEG_ZERO = bgo_pkg::FP_NEG_ZERO;
  localparam logic [31:0] POS_ZERO = bgo_pkg::FP_POS_ZERO;

  // clock and pins
  logic clk;
  bit done;

  initial begin
    done = 1'b0;
    clk = 1'b0;
    while (!done) begin
      #5 clk = !clk;
    end
  end

  logic rst_n;
  logic [2:0] tile_id;
  logic [32*LANES-1:0] op_a;
  logic [32*LANES-1:0] op_b;
  logic [10*LANES-1:0] op_ctl;
  logic ld_en;
  logic [2:0] ld_addr;
  logic rd_en;
  logic [4:0] rd_addr;
  logic res_valid;
  logic [31:0] res_data;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  bgo_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .op_a(op_a),
    .op_b(op_b),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // pin values and expected results, per cycle
  logic [10*LANES-1:0] ctl_at [CYCLES];
  logic [32*LANES-1:0] a_at [CYCLES];
  logic [32*LANES-1:0] b_at [CYCLES];
  logic [LANES-1:0] lane_used [CYCLES];
  logic [LANES-1:0] b_used [CYCLES];
  logic load_at [CYCLES];
  logic [2:0] load_addr_at [CYCLES];
  logic read_at [CYCLES];
  logic [4:0] read_addr_at [CYCLES];
  logic reset_at [CYCLES];
  logic scan_at [CYCLES];
  logic mode_at [CYCLES];
  logic expect_at [CYCLES];
  logic quiet_at [CYCLES];
  logic [31:0] expect_data [CYCLES];
  string expect_name [CYCLES];

  int passed = 0;
  int failed = 0;
  int strays = 0;
  int hold_misses = 0;

  // operand registers of each lane, to see their clock gate
  logic [LANES-1:0][31:0] operand_a;
  logic [LANES-1:0][31:0] operand_a_before;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign operand_a[l] = dut.g_lane[l].u_lane.operand_a;
  end

  // small random integers
  int unsigned seed = 32'h2545_f491;

  function automatic int random_int(input int low, input int high);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return low + int'((seed >> 8) % (high - low + 1));
  endfunction

  function automatic int random_nonzero(input int low, input int high);
    int value;
    value = 0;
    while (value == 0) begin
      value = random_int(low, high);
    end
    return value;
  endfunction

  // binary32 through double, exact for the values used here
  function automatic real value_of(input logic [31:0] bits);
    logic [63:0] wide;
    if (bits[30:23] == 8'd0) begin
      wide = {bits[31], 63'd0};
    end else begin
      wide = {bits[31], 11'(int'(bits[30:23]) - 127 + 1023), bits[22:0], 29'd0};
    end
    return $bitstoreal(wide);
  endfunction

  function automatic logic [31:0] bits_of(input real value);
    logic [63:0] wide;
    wide = $realtobits(value);
    if (wide[62:52] == 11'd0) begin
      return {wide[63], 31'd0};
    end
    if (wide[28:0] != 29'd0 || int'(wide[62:52]) - 1023 > 100) begin
      $fatal(1, "model value %f is not exact in binary32", value);
    end
    return {wide[63], 8'(int'(wide[62:52]) - 1023 + 127), wide[51:29]};
  endfunction

  function automatic bit executes(input logic [9:0] ctl);
    if (ctl[9:8] == bgo_pkg::KIND_APPLY) begin
      return int'(ctl[3:1]) <= TILE_ID;
    end
    return ctl[9:8] != bgo_pkg::KIND_IDLE;
  endfunction

  function automatic logic [31:0] bits_of_int(input int value);
    return bits_of(real'(value));
  endfunction

  // schedule
  task automatic put_op(input int cycle, input int lane, input logic [1:0] kind, input int entry, input int term, input bit first, input logic [31:0] a);
    if (lane_used[cycle][lane]) begin
      $fatal(1, "schedule conflict: lane %0d in cycle %0d", lane, cycle);
    end
    lane_used[cycle][lane] = 1'b1;
    ctl_at[cycle][10*lane +: 10] = {kind, 4'(entry), 3'(term), first};
    a_at[cycle][32*lane +: 32] = a;
  endtask

  task automatic put_b(input int cycle, input int lane, input logic [31:0] b);
    if (b_used[cycle][lane]) begin
      $fatal(1, "schedule conflict: op_b of lane %0d in cycle %0d", lane, cycle);
    end
    b_used[cycle][lane] = 1'b1;
    b_at[cycle][32*lane +: 32] = b;
  endtask

  task automatic put_load(input int cycle, input int addr, input logic [31:0] data);
    put_b(cycle, 0, data);
    load_at[cycle] = 1'b1;
    load_addr_at[cycle] = 3'(addr);
  endtask

  task automatic put_expect(input int cycle, input logic [31:0] data, input string name);
    if (expect_at[cycle]) begin
      $fatal(1, "schedule conflict: two results in cycle %0d", cycle);
    end
    expect_at[cycle] = 1'b1;
    expect_data[cycle] = data;
    expect_name[cycle] = name;
  endtask

  task automatic put_read(input int cycle, input int addr, input logic [31:0] data, input string name);
    read_at[cycle] = 1'b1;
    read_addr_at[cycle] = 5'(addr);
    put_expect(cycle + 2, data, name);
  endtask

  // model state
  logic [31:0] gram_v [GRAM_ROWS][8];
  int gram_w [GRAM_ROWS];
  real partial [2][8];
  real column [8];
  int x_column [8];
  logic [31:0] apply_w [APPLY_ROWS][8];

  int cycle;
  int last;
  int lane;
  int parity;
  int gram_start;
  int sum_start;
  int read_start;
  int load_start;
  int probe;
  int apply_start;
  int scan_start;
  int mode_start;
  int scan_value;
  int mode_value;
  int held_value [LANES];
  int held_a [LANES];
  int priority_start;
  int priority_a [LANES];
  int priority_b [LANES];
  int late_start;
  int reset_start;
  int after_start;
  real v0;
  real v1;
  real v2;
  int a1;
  int a2;
  int a3;
  int decoy;

  // apply pass with the 8n + 9j + 4l schedule, q readout at term 7 + 10,
  // ops from cycle stop on are left out as the top does at a reset
  task automatic put_apply_pass(input int start, input int rows, input string label, input int stop, input bit expect_readout);
    int lane_index;
    int n;
    int entry;
    int t;
    real model_q;
    for (int r = 0; r < rows; r++) begin
      lane_index = r % LANES;
      n = r / LANES;
      entry = (LANES == 1) ? n % 8 : 8 * lane_index + n % 8;
      for (int j = 0; j < 8; j++) begin
        t = start + 8 * n + 9 * j + 4 * lane_index;
        if (t < stop) begin
          put_op(t, lane_index, bgo_pkg::KIND_APPLY, entry, j, j == 0, apply_w[r][j]);
        end
      end
      model_q = value_of(apply_w[r][0]) * real'(x_column[0]) + value_of(NEG_ZERO);
      for (int j = 1; j <= TILE_ID; j++) begin
        model_q = value_of(apply_w[r][j]) * real'(x_column[j]) + model_q;
      end
      if (t < stop && expect_readout) begin
        put_expect(t + 10, bits_of(model_q), $sformatf("%s q row %0d", label, r));
      end
    end
  endtask

  task automatic make_apply_rows(input int rows);
    for (int r = 0; r < rows; r++) begin
      for (int j = 0; j < 8; j++) begin
        apply_w[r][j] = bits_of_int(random_int(-3, 3));
      end
    end
  endtask

  task automatic put_x_load(input int start);
    for (int j = 0; j < 8; j++) begin
      put_load(start + j, j, bits_of_int(x_column[j]));
    end
  endtask

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      ctl_at[c] = '0;
      lane_used[c] = '0;
      b_used[c] = '0;
      load_at[c] = 1'b0;
      load_addr_at[c] = 3'(random_int(0, 7));
      read_at[c] = 1'b0;
      read_addr_at[c] = 5'(random_int(0, 31));
      reset_at[c] = c < 4;
      scan_at[c] = 1'b0;
      mode_at[c] = 1'b0;
      expect_at[c] = 1'b0;
      quiet_at[c] = 1'b0;
      expect_data[c] = '0;
      expect_name[c] = "";
      for (int l = 0; l < LANES; l++) begin
        a_at[c][32*l +: 32] = bits_of_int(random_int(-1000, 1000));
        b_at[c][32*l +: 32] = bits_of_int(random_int(-1000, 1000));
      end
    end

    // gram pass, products of element 3 are all -0
    gram_start = 10;
    last = 0;
    for (int r = 0; r < GRAM_ROWS; r++) begin
      gram_w[r] = random_nonzero(-4, 4);
      for (int i = 0; i < 8; i++) begin
        gram_v[r][i] = bits_of_int(random_int(-4, 4));
      end
      gram_v[r][3] = gram_w[r] > 0 ? NEG_ZERO : POS_ZERO;
    end
    for (int r = 0; r < GRAM_ROWS; r++) begin
      lane = r % LANES;
      parity = r % 2;
      cycle = gram_start + 8 * (r / LANES) + 4 * lane;
      put_b(cycle, lane, bits_of_int(gram_w[r]));
      for (int i = 0; i < 8; i++) begin
        put_op(cycle + i, lane, bgo_pkg::KIND_GRAM, 8 * parity + i, 0, r < 2, gram_v[r][i]);
        if (r < 2) begin
          partial[parity][i] = 0.0;
        end
        partial[parity][i] = value_of(gram_v[r][i]) * real'(gram_w[r]) + partial[parity][i];
        last = cycle + i;
      end
    end

    // column sums, first is ignored by a sum op
    sum_start = last + 8;
    for (int i = 0; i < 8; i++) begin
      put_op(sum_start + i, i % LANES, bgo_pkg::KIND_SUM, i, random_int(0, 7), 1'(i % 2), bits_of_int(random_int(-9, 9)));
      column[i] = partial[1][i] * 1.0 + partial[0][i];
    end

    // readout of column sums and parity 1 sums
    read_start = sum_start + 7 + 8;
    for (int e = 0; e < 8; e++) begin
      put_read(read_start + e, e, bits_of(column[e]), $sformatf("column sum %0d", e));
      put_read(read_start + 8 + e, 8 + e, bits_of(partial[1][e]), $sformatf("parity 1 sum %0d", e));
    end

    // x load, a decoy in entry 16 first
    for (int j = 0; j < 8; j++) begin
      x_column[j] = random_nonzero(-3, 3);
    end
    load_start = read_start + 20;
    decoy = random_nonzero(50, 90);
    put_load(load_start - 3, 0, bits_of_int(decoy));
    put_x_load(load_start);

    // read and write distance on entry 2 with apply term 0 ops
    probe = load_start + 1;
    v0 = column[2];
    a1 = random_nonzero(-5, 5);
    a2 = random_nonzero(-5, 5);
    a3 = random_nonzero(-5, 5);
    v1 = real'(a1) * real'(x_column[0]) + v0;
    v2 = real'(a2) * real'(x_column[0]) + v0;
    put_op(probe, 0, bgo_pkg::KIND_APPLY, 2, 0, 1'b0, bits_of_int(a1));
    put_op(probe + 7, 0, bgo_pkg::KIND_APPLY, 2, 0, 1'b0, bits_of_int(a2));
    put_op(probe + 15, 0, bgo_pkg::KIND_APPLY, 2, 0, 1'b0, bits_of_int(a3));
    put_read(probe + 7, 2, bits_of(v0), "entry 2 before the first write");
    put_read(probe + 8, 2, bits_of(v1), "entry 2 after the first write");
    put_read(probe + 22, 2, bits_of(v2), "entry 2 before the third write");
    put_read(probe + 23, 2, bits_of(real'(a3) * real'(x_column[0]) + v2), "entry 2 after the third write");

    // apply pass, row 3 has only -0 products
    apply_start = probe + 30;
    make_apply_rows(APPLY_ROWS);
    for (int j = 0; j < 8; j++) begin
      if (j <= TILE_ID) begin
        apply_w[3][j] = x_column[j] > 0 ? NEG_ZERO : POS_ZERO;
      end else begin
        apply_w[3][j] = bits_of_int(3);
      end
    end
    put_apply_pass(apply_start, APPLY_ROWS, "apply", CYCLES, 1'b1);

    // x readout after the pass
    last = apply_start + 8 * ((APPLY_ROWS - 1) / LANES) + 4 * ((APPLY_ROWS - 1) % LANES) + 73;
    for (int j = 0; j < 8; j++) begin
      put_read(last + 1 + j, 16 + j, bits_of_int(x_column[j]), $sformatf("x entry %0d", j));
    end

    // scan_en opens every clock gate for one cycle, so the x entries take
    // op_b of lane 0 and each held b operand takes op_b of its lane
    scan_start = last + 12;
    scan_value = random_nonzero(20, 40);
    scan_at[scan_start] = 1'b1;
    read_addr_at[scan_start - 1] = 5'd18;
    quiet_at[scan_start + 1] = 1'b1;
    expect_data[scan_start + 1] = bits_of_int(x_column[2]);
    expect_name[scan_start + 1] = "res_data after scan_en";
    for (int l = 0; l < LANES; l++) begin
      held_value[l] = l == 0 ? scan_value : random_nonzero(-9, 9);
      held_a[l] = random_nonzero(-9, 9);
      put_b(scan_start - 1, l, bits_of_int(held_value[l]));
      put_op(scan_start + 1, l, bgo_pkg::KIND_GRAM, 8 * l + 1, 0, 1'b1, bits_of_int(held_a[l]));
      put_read(scan_start + 10 + l, 8 * l + 1, bits_of_int(held_a[l] * held_value[l]), $sformatf("held b of lane %0d after scan_en", l));
    end
    for (int j = 0; j < 8; j++) begin
      put_read(scan_start + 2 + j, 16 + j, bits_of_int(scan_value), $sformatf("x entry %0d after scan_en", j));
    end

    // test_mode does the same
    mode_start = scan_start + 14;
    mode_value = random_nonzero(-40, -20);
    mode_at[mode_start] = 1'b1;
    put_b(mode_start - 1, 0, bits_of_int(mode_value));
    read_addr_at[mode_start - 1] = 5'd17;
    quiet_at[mode_start + 1] = 1'b1;
    expect_data[mode_start + 1] = bits_of_int(scan_value);
    expect_name[mode_start + 1] = "res_data after test_mode";
    for (int j = 0; j < 8; j++) begin
      put_read(mode_start + 1 + j, 16 + j, bits_of_int(mode_value), $sformatf("x entry %0d after test_mode", j));
    end
    last = mode_start + 10;

    // both lanes write entry 8 in one cycle, lane 1 wins
    if (LANES == 2) begin
      priority_start = last + 2;
      for (int l = 0; l < LANES; l++) begin
        priority_a[l] = random_nonzero(-9, 9);
        priority_b[l] = random_nonzero(-9, 9);
        put_b(priority_start, l, bits_of_int(priority_b[l]));
        put_op(priority_start, l, bgo_pkg::KIND_GRAM, 8, 0, 1'b1, bits_of_int(priority_a[l]));
      end
      put_read(priority_start + 8, 8, bits_of_int(priority_a[LANES-1] * priority_b[LANES-1]), "write port priority");
      last = priority_start + 10;
    end

    // reset in the middle of an apply pass, 4 cycles after the first term 7,
    // so that the readout already requested is lost
    late_start = last + 20;
    make_apply_rows(LATE_ROWS);
    reset_start = late_start + 63 + 4;
    put_apply_pass(late_start, LATE_ROWS, "late", reset_start, 1'b0);
    for (int c = reset_start; c < reset_start + 5; c++) begin
      reset_at[c] = 1'b1;
    end

    // the tile is in reset from the cycle after rst_n falls at its pin to the
    // cycle after it rises, so none of these ops, reads and loads has an
    // effect (a load in the first cycle of rst_n low would still be written)
    for (int c = reset_start; c <= reset_start + 5; c++) begin
      if (c != reset_start + 1) begin
        put_op(c, 0, bgo_pkg::KIND_APPLY, 3, 7, 1'b1, bits_of_int(1));
        read_at[c] = 1'b1;
        read_addr_at[c] = 5'd19;
      end
      if (c > reset_start) begin
        put_load(c, 3, bits_of_int(decoy));
      end
    end
    put_read(reset_start + 7, 19, bits_of_int(mode_value), "x entry 3 after reset");

    // the tile works again after the reset
    after_start = reset_start + 10;
    for (int j = 0; j < 8; j++) begin
      x_column[j] = random_nonzero(-3, 3);
    end
    put_x_load(after_start);
    make_apply_rows(AFTER_ROWS);
    put_apply_pass(after_start + 8, AFTER_ROWS, "after reset", CYCLES, 1'b1);
    last = after_start + 8 + 8 * ((AFTER_ROWS - 1) / LANES) + 4 * ((AFTER_ROWS - 1) % LANES) + 73;
    put_read(last + 1, 16 + 7, bits_of_int(x_column[7]), "x entry 7 after reset");
    if (last + 10 > CYCLES) begin
      $fatal(1, "schedule longer than %0d cycles", CYCLES);
    end
  end

  // drive in the middle of each cycle, check what the last edge produced
  initial begin
    tile_id = 3'(TILE_ID);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'b0;
    rst_n = 1'b0;
    op_ctl = '0;
    op_a = '0;
    op_b = '0;
    ld_en = 1'b0;
    ld_addr = '0;
    rd_en = 1'b0;
    rd_addr = '0;

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      if (c >= 2) begin
        if (expect_at[c]) begin
          if (res_valid === 1'b1 && res_data === expect_data[c]) begin
            passed++;
          end else begin
            failed++;
            $display("FAIL cycle %0d %s: res_valid %b res_data %h, expected %h", c, expect_name[c], res_valid, res_data, expect_data[c]);
          end
        end else if (res_valid !== 1'b0) begin
          strays++;
          $display("FAIL cycle %0d: res_valid %b with no result due", c, res_valid);
        end
        if (quiet_at[c]) begin
          if (res_data === expect_data[c]) begin
            passed++;
          end else begin
            failed++;
            $display("FAIL cycle %0d %s: res_data %h, expected %h", c, expect_name[c], res_data, expect_data[c]);
          end
        end
      end

      // operand registers hold unless an op executes or test_enable is high
      if (c >= 8 && !scan_at[c-1] && !mode_at[c-1]) begin
        for (int l = 0; l < LANES; l++) begin
          if (!executes(ctl_at[c-2][10*l +: 10]) && operand_a[l] !== operand_a_before[l]) begin
            hold_misses++;
            $display("FAIL cycle %0d: operand a of lane %0d changed with no op", c, l);
          end
        end
      end
      if (c >= 1 && scan_at[c-1]) begin
        for (int l = 0; l < LANES; l++) begin
          if (operand_a[l] === a_at[c-2][32*l +: 32]) begin
            passed++;
          end else begin
            failed++;
            $display("FAIL cycle %0d: operand a of lane %0d not loaded under scan_en", c, l);
          end
        end
      end
      operand_a_before = operand_a;
      rst_n = !reset_at[c];
      scan_en = scan_at[c];
      test_mode = mode_at[c];
      op_ctl = ctl_at[c];
      op_a = a_at[c];
      op_b = b_at[c];
      ld_en = load_at[c];
      ld_addr = load_addr_at[c];
      rd_en = read_at[c];
      rd_addr = read_addr_at[c];
    end

    if (strays == 0) begin
      passed++;
    end else begin
      failed++;
    end
    if (hold_misses == 0) begin
      passed++;
    end else begin
      failed++;
    end
    if (scan_out === 4'b0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL scan_out %b", scan_out);
    end

    $display("tile_tb: LANES %0d, tile_id %0d", LANES, TILE_ID);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tile_tb failed");
    end
    done = 1'b1;
  end

endmodule
