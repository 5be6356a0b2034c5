// Bench of bgo_tile at its own ports, for what the top never drives: a lane
// writing the other lane's entries, gram and sum ops with a term field above
// tile_id, and X loads out of order or with ld_addr moving while ld_en is low.
// The interface document (Tile ports) gives every expected value; all values
// are small integers, so every result is exact.
//
// plusargs: +tile=N (tile_id, default 0), +seed=N, +period_ns=T
module bgo_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = bgo_pkg::LANES;
  localparam int CYCLES = 400;
  localparam real WATCHDOG_NS = 20000.0;

  localparam logic [1:0] KIND_GRAM = bgo_pkg::KIND_GRAM;
  localparam logic [1:0] KIND_APPLY = bgo_pkg::KIND_APPLY;
  localparam logic [1:0] KIND_SUM = bgo_pkg::KIND_SUM;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] tile_id = '0;
  logic [32*LANES-1:0] op_a = '0;
  logic [32*LANES-1:0] op_b = '0;
  logic [10*LANES-1:0] op_ctl = '0;
  logic ld_en = 1'b0;
  logic [2:0] ld_addr = '0;
  logic rd_en = 1'b0;
  logic [4:0] rd_addr = '0;
  logic res_valid;
  logic [31:0] res_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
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

  // settings
  real period = 1.25;
  int tile = 0;
  int seed = 1;
  int errors = 0;

  // pin values and expected results, one slot a cycle
  logic [10*LANES-1:0] ctl_at [CYCLES];
  logic [32*LANES-1:0] a_at [CYCLES];
  logic [32*LANES-1:0] b_at [CYCLES];
  bit [LANES-1:0] lane_used [CYCLES];
  bit [LANES-1:0] b_used [CYCLES];
  bit load_at [CYCLES];
  logic [2:0] load_addr_at [CYCLES];
  bit read_at [CYCLES];
  logic [4:0] read_addr_at [CYCLES];
  bit reset_at [CYCLES];
  bit expect_at [CYCLES];
  logic [31:0] expect_data [CYCLES];
  string expect_name [CYCLES];

  // model of the register file, in integers
  int rf [24];

  // small random integers, repeatable from the seed
  logic [31:0] rng = 32'h9E37_79B9;

  function automatic int pick(int low, int high);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return low + int'((rng >> 4) % 32'(high - low + 1));
  endfunction

  function automatic int pick_nonzero(int low, int high);
    int value = 0;
    while (value == 0) value = pick(low, high);
    return value;
  endfunction

  // n exactly in binary32, for |n| below 2^24; 0 is +0
  function automatic logic [31:0] bits_of(int n);
    int magnitude = n < 0 ? -n : n;
    int top = 0;
    if (n == 0) return 32'h0;
    for (int b = 0; b < 24; b++) if (magnitude >> b != 0) top = b;
    return {n < 0, 8'(top + 127), 23'((magnitude << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, msg);
  endfunction

  // schedule
  function automatic void put_op(int cycle, int lane, logic [1:0] kind, int entry, int term, bit first, int a);
    if (lane_used[cycle][lane]) $fatal(1, "bench: lane %0d used twice in cycle %0d", lane, cycle);
    lane_used[cycle][lane] = 1'b1;
    ctl_at[cycle][10*lane +: 10] = {kind, 4'(entry), 3'(term), first};
    a_at[cycle][32*lane +: 32] = bits_of(a);
  endfunction

  function automatic void put_b(int cycle, int lane, int b);
    if (b_used[cycle][lane]) $fatal(1, "bench: op_b of lane %0d used twice in cycle %0d", lane, cycle);
    b_used[cycle][lane] = 1'b1;
    b_at[cycle][32*lane +: 32] = bits_of(b);
  endfunction

  function automatic void put_expect(int cycle, int value, string name);
    if (expect_at[cycle]) $fatal(1, "bench: two results due in cycle %0d", cycle);
    expect_at[cycle] = 1'b1;
    expect_data[cycle] = bits_of(value);
    expect_name[cycle] = name;
  endfunction

  // rd_en in cycle t gives the entry in cycle t+2
  function automatic void put_read(int cycle, int entry, string name);
    read_at[cycle] = 1'b1;
    read_addr_at[cycle] = 5'(entry);
    put_expect(cycle + 2, rf[entry], $sformatf("%s: entry %0d", name, entry));
  endfunction

  function automatic void put_load(int cycle, int addr, int value);
    put_b(cycle, 0, value);
    load_at[cycle] = 1'b1;
    load_addr_at[cycle] = 3'(addr);
  endfunction

  // Ops on the pins in cycle t write at the end of cycle t+8, so every block
  // below leaves nine cycles between an op and a read of its entry, and the
  // model is updated in the order of the writes.
  int c;
  int held [LANES];

  initial begin : schedule
    int a, x, term, lane, slot;
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("seed=%d", seed));
    rng ^= 32'(seed) * 32'h85EB_CA6B;
    if (rng == 0) rng = 1;
    tile_id = 3'(tile);
    $display("bgo_tile_tb: LANES %0d tile_id %0d seed %0d", LANES, tile, seed);

    for (int t = 0; t < CYCLES; t++) begin
      ctl_at[t] = '0;
      lane_used[t] = '0;
      b_used[t] = '0;
      load_at[t] = 1'b0;
      load_addr_at[t] = 3'(pick(0, 7));
      read_at[t] = 1'b0;
      read_addr_at[t] = 5'(pick(0, 23));
      reset_at[t] = t < 4;
      expect_at[t] = 1'b0;
      expect_data[t] = '0;
      expect_name[t] = "";
      for (int l = 0; l < LANES; l++) begin
        a_at[t][32*l +: 32] = bits_of(pick(-999, 999));
        b_at[t][32*l +: 32] = bits_of(pick(-999, 999));
      end
    end

    // 1. Each lane writes the other lane's entries: at two lanes lane 1 the
    // parity 0 entries 0 to 7 and lane 0 the parity 1 entries 8 to 15 (at one
    // lane the one lane writes all sixteen). Gram ops with first = 1, a term
    // field of 1 to 7, and op_b captured by the op on entry bits 2:0 = 0.
    c = 10;
    for (int i = 0; i < 16; i++) begin
      lane = LANES == 2 ? (i < 8 ? 1 : 0) : 0;
      slot = LANES == 2 ? i % 8 : i;
      if (i % 8 == 0) begin
        held[lane] = pick_nonzero(-9, 9);
        put_b(c + slot, lane, held[lane]);
      end
      a = pick_nonzero(-9, 9);
      term = pick(1, 7);
      put_op(c + slot, lane, KIND_GRAM, i, term, 1'b1, a);
      rf[i] = a * held[lane];
    end
    c += LANES == 2 ? 8 : 16;
    c += 8;
    for (int e = 0; e < 16; e++) put_read(c + e, e, "gram op of the other lane, first");
    c += 16 + 4;

    // 2. Each lane accumulates onto its own entries (first = 0), again with a
    // term field of 1 to 7.
    for (int i = 0; i < 16; i++) begin
      lane = LANES == 2 ? i / 8 : 0;
      slot = LANES == 2 ? i % 8 : i;
      if (i % 8 == 0) begin
        held[lane] = pick_nonzero(-9, 9);
        put_b(c + slot, lane, held[lane]);
      end
      a = pick_nonzero(-9, 9);
      put_op(c + slot, lane, KIND_GRAM, i, pick(1, 7), 1'b0, a);
      rf[i] = a * held[lane] + rf[i];
    end
    c += LANES == 2 ? 8 : 16;
    c += 8;

    // 3. Sum ops, entry i = entry i + 8 + entry i, on both lanes, with a term
    // field of 1 to 7; a sum op ignores first.
    for (int i = 0; i < 8; i++) begin
      lane = LANES == 2 ? (i < 4 ? 1 : 0) : 0;
      slot = LANES == 2 ? i % 4 : i;
      put_op(c + slot, lane, KIND_SUM, i, pick(1, 7), 1'(pick(0, 1)), pick(-9, 9));
      rf[i] = rf[i + 8] + rf[i];
    end
    c += LANES == 2 ? 4 : 8;
    c += 8;
    for (int e = 0; e < 16; e++) put_read(c + e, e, "sum op with a term field");
    c += 16 + 4;

    // 4. X loads in order, then ld_addr through all eight values twice with
    // ld_en low and op_b of lane 0 changing, which must write nothing.
    for (int j = 0; j < 8; j++) begin
      x = pick_nonzero(-9, 9);
      put_load(c + j, j, x);
      rf[16 + j] = x;
    end
    c += 8;
    for (int k = 0; k < 16; k++) begin
      load_addr_at[c + k] = 3'(k % 8);
      put_b(c + k, 0, pick(100, 999));
    end
    c += 16;
    for (int j = 0; j < 8; j++) put_read(c + j, 16 + j, "X after loads in order and ld_addr moving with ld_en low");
    c += 8 + 4;

    // 5. X loads in reverse order, entry 23 first, eight different values.
    for (int j = 7; j >= 0; j--) begin
      x = 20 * j + pick_nonzero(-9, 9);
      put_load(c + 7 - j, j, x);
      rf[16 + j] = x;
    end
    c += 8;
    for (int j = 0; j < 8; j++) put_read(c + j, 16 + j, "X after loads in reverse order");
    c += 8 + 4;

    // 6. Apply ops with first = 1, term j on entry 4 + j, which only tiles
    // with tile_id >= j execute; term 7 also reads its entry out 10 cycles on,
    // executed or not.
    for (int j = 0; j < 8; j++) begin
      lane = LANES == 2 ? j % 2 : 0;
      slot = LANES == 2 ? j / 2 : j;
      a = pick_nonzero(-9, 9);
      put_op(c + slot, lane, KIND_APPLY, 4 + j, j, 1'b1, a);
      if (j <= tile) rf[4 + j] = a * rf[16 + j];
      if (j == 7) put_expect(c + slot + 10, rf[4 + j], "q readout of the term 7 op");
    end
    c += (LANES == 2 ? 4 : 8) + 11;
    for (int e = 0; e < 16; e++) put_read(c + e, e, $sformatf("apply ops at tile_id %0d", tile));
    c += 16 + 4;
    if (c > CYCLES) $fatal(1, "bench: schedule of %0d cycles, above %0d", c, CYCLES);
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    if (period <= 0.1) period = 1.25;
    forever begin
      #(period / 2) clk = 1'b1;
      #(period / 2) clk = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // drive at each falling edge, check what the rising edges before it gave
  initial begin : drive
    int results;
    results = 0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      if (t >= 6) begin
        if (expect_at[t]) begin
          results++;
          if (res_valid !== 1'b1 || res_data !== expect_data[t])
            fail($sformatf("cycle %0d %s: res_valid %b res_data 0x%08h, expected 0x%08h", t, expect_name[t],
                           res_valid, res_data, expect_data[t]));
        end else if (res_valid !== 1'b0) begin
          fail($sformatf("cycle %0d: res_valid %b with no result due", t, res_valid));
        end
      end
      rst_n = !reset_at[t];
      op_ctl = ctl_at[t];
      op_a = a_at[t];
      op_b = b_at[t];
      ld_en = load_at[t];
      ld_addr = load_addr_at[t];
      rd_en = read_at[t];
      rd_addr = read_addr_at[t];
    end
    $display("%0d results checked, %0d errors", results, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
