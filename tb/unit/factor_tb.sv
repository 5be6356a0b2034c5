`timescale 1ns / 1ps

module factor_tb;

  localparam int MAX_REPORTS = 20;
  localparam int TIMEOUT = 5000;

  logic         clk;
  logic         reset = 1'b1;
  logic         test_enable = 1'b0;

  logic         reduce_start = 1'b0;
  logic         reduce_clear = 1'b0;
  logic         reduce_done;
  logic         factor_start = 1'b0;
  logic         factor_done;
  logic         factor_not_pd;
  logic         fwin_valid = 1'b0;
  logic         fwin_write = 1'b0;
  logic [7:0]   fwin_addr = '0;
  logic [31:0]  fwin_wdata = '0;
  logic         fwin_done;
  logic [31:0]  fwin_rdata;

  logic         rd_en;
  logic [4:0]   rd_addr;
  logic         res_q_valid;
  logic [255:0] res_q_data;

  logic         xload_en;
  logic [2:0]   xload_addr;
  logic [255:0] xload_data;

  logic         mem_ce;
  logic         mem_we;
  logic [6:0]   mem_addr;
  logic [63:0]  mem_wdata;
  logic [63:0]  mem_rdata;

  bgo_factor dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .reduce_start(reduce_start),
    .reduce_clear(reduce_clear),
    .reduce_done(reduce_done),
    .factor_start(factor_start),
    .factor_done(factor_done),
    .factor_not_pd(factor_not_pd),
    .fwin_valid(fwin_valid),
    .fwin_write(fwin_write),
    .fwin_addr(fwin_addr),
    .fwin_wdata(fwin_wdata),
    .fwin_done(fwin_done),
    .fwin_rdata(fwin_rdata),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_q_valid(res_q_valid),
    .res_q_data(res_q_data),
    .xload_en(xload_en),
    .xload_addr(xload_addr),
    .xload_data(xload_data),
    .mem_ce(mem_ce),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_rdata(mem_rdata)
  );

  // the clock stops at the end, so the run ends without a $finish banner
  logic running;

  initial begin
    clk = 1'b0;
    running = 1'b1;
    while (running) begin
      #0.625 clk = ~clk;
    end
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // factor memory, read data only in the cycle after a read
  logic [63:0] memory [128];

  always @(posedge clk) begin
    if (mem_ce && mem_we) begin
      memory[mem_addr] <= mem_wdata;
    end
    if (mem_ce && !mem_we) begin
      mem_rdata <= memory[mem_addr];
    end else begin
      mem_rdata <= {$urandom, $urandom};
    end
  end

  // tiles and spine register: column sums three cycles after rd_en
  logic [31:0] sums [8][8];
  logic        readout_valid [3];
  logic [2:0]  readout_addr [3];

  always @(posedge clk) begin
    readout_valid[0] <= rd_en;
    readout_addr[0] <= rd_addr[2:0];
    readout_valid[1] <= readout_valid[0];
    readout_addr[1] <= readout_addr[0];
    res_q_valid <= readout_valid[1];
    if (readout_valid[1]) begin
      for (int k = 0; k < 8; k++) begin
        res_q_data[32 * k +: 32] <= sums[readout_addr[1]][k];
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        res_q_data[32 * k +: 32] <= $urandom;
      end
    end
  end

  // X load sink
  logic [255:0] loaded [8];
  int           load_count;
  int           load_order_errors;

  always @(posedge clk) begin
    if (xload_en) begin
      if (32'(xload_addr) != load_count) begin
        load_order_errors <= load_order_errors + 1;
      end
      loaded[xload_addr] <= xload_data;
      load_count <= load_count + 1;
    end
  end

  // checks on the unit's own schedule
  int errors = 0;
  int reports = 0;

  task automatic report(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("ERROR %0d: %s", cycle, text);
    end
    reports++;
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if ((dut.pair_write || dut.merge_write) && (dut.r_read || dut.r_write)) begin
        report("memory port clash between a result write and a sequencer access");
      end
      if (dut.sqrt_done && dut.tag_low[6]) begin
        report("pair register written by the divider and a result in one cycle");
      end
      if (rd_en && rd_addr[4:3] != 2'd0) begin
        report("readout of an entry above 7");
      end
      if (rd_en && res_q_valid && dut.state != dut.S_REDUCE) begin
        report("readout outside the reduce");
      end
      if (dut.ds_start && dut.ds_busy) begin
        report("divider started while busy");
      end
    end
  end

  // a G word read in the factor step loads no accumulator below its row's diagonal
  logic       g_read;
  logic [4:0] g_read_addr;

  always @(posedge clk) begin
    if (!reset && g_read) begin
      for (int e = 0; e < 8; e++) begin
        if (e / 2 == int'(g_read_addr[1:0]) && e < int'(g_read_addr[4:2]) && dut.acc_we[e]) begin
          report($sformatf("accumulator %0d loaded from below the diagonal of G row %0d", e, g_read_addr[4:2]));
        end
      end
    end
    g_read <= mem_ce && !mem_we && mem_addr[6:5] == 2'd0 && dut.state != dut.S_IDLE && dut.state != dut.S_WINDOW && dut.state != dut.S_REDUCE;
    g_read_addr <= mem_addr[4:0];
  end

  // cases
  string       case_name;
  int          case_mode;
  int          case_clear;
  int          case_not_pd;
  logic [63:0] initial_words [128];
  logic [63:0] expected [128];
  logic [31:0] pivots [8];

  // every pivot reaches the divider in order, and NOT_PD follows it at once
  int  pivot_count;
  logic pivot_bad;

  function automatic logic positive(input logic [31:0] x);
    return !x[31] && x[30:23] != 8'h00 && !(x[30:23] == 8'hff && x[22:0] != '0);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (!reset && dut.ds_start && !dut.ds_op) begin
        if (pivot_count < 8 && dut.ds_x !== pivots[pivot_count]) begin
          report($sformatf("%s: pivot %0d is %08x, expected %08x", case_name, pivot_count, dut.ds_x, pivots[pivot_count]));
        end
        pivot_bad = pivot_bad || !positive(dut.ds_x);
        pivot_count++;
        #0.1;
        if (dut.not_pd !== pivot_bad) begin
          report($sformatf("%s: NOT_PD %0d after pivot %0d", case_name, dut.not_pd, pivot_count - 1));
        end
      end
    end
  end

  int reduce_cycles_max = 0;
  int factor_cycles_max = 0;
  int cholesky_cycles_max = 0;
  int invert_cycles_max = 0;
  int load_cycles_max = 0;
  int cases_run = 0;
  int cases_failed = 0;

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic run_reduce(input logic clear, output int cycles);
    int start;
    @(negedge clk);
    reduce_start = 1'b1;
    reduce_clear = clear;
    start = cycle;
    @(negedge clk);
    reduce_start = 1'b0;
    reduce_clear = 1'b0;
    while (!reduce_done && cycle - start < TIMEOUT) begin
      @(negedge clk);
    end
    if (!reduce_done) begin
      report("reduce timed out");
    end
    cycles = cycle - start;
  endtask

  task automatic run_factor(output int cycles, output int cholesky, output int invert);
    int start;
    int invert_start;
    int load_start;
    @(negedge clk);
    factor_start = 1'b1;
    start = cycle;
    invert_start = 0;
    load_start = 0;
    load_count = 0;
    load_order_errors = 0;
    pivot_count = 0;
    pivot_bad = 1'b0;
    @(negedge clk);
    factor_start = 1'b0;
    while (!factor_done && cycle - start < TIMEOUT) begin
      if (dut.state == dut.S_INVERT && invert_start == 0) begin
        invert_start = cycle;
      end
      if (dut.state == dut.S_LOAD && load_start == 0) begin
        load_start = cycle;
      end
      @(negedge clk);
    end
    if (!factor_done) begin
      report("factor step timed out");
    end
    cycles = cycle - start;
    cholesky = invert_start - start;
    invert = load_start - invert_start;
  endtask

  task automatic check_case();
    int bad;
    bad = 0;
    for (int w = 0; w < 128; w++) begin
      if (memory[w] !== expected[w]) begin
        bad++;
        report($sformatf("%s: word %0d is %016x, expected %016x", case_name, w, memory[w], expected[w]));
      end
    end
    if (factor_not_pd !== 1'(case_not_pd)) begin
      bad++;
      report($sformatf("%s: NOT_PD %0d, expected %0d", case_name, factor_not_pd, case_not_pd));
    end
    if (pivot_count != 8) begin
      bad++;
      report($sformatf("%s: %0d pivots reached the divider", case_name, pivot_count));
    end
    if (load_count != 8 || load_order_errors != 0) begin
      bad++;
      report($sformatf("%s: %0d X rows loaded, %0d out of order", case_name, load_count, load_order_errors));
    end
    for (int j = 0; j < 8; j++) begin
      if (loaded[j] !== {expected[64 + 4 * j + 3], expected[64 + 4 * j + 2], expected[64 + 4 * j + 1], expected[64 + 4 * j]}) begin
        bad++;
        report($sformatf("%s: X row %0d loaded as %064x", case_name, j, loaded[j]));
      end
    end
    cases_run++;
    if (bad != 0) begin
      cases_failed++;
    end
  endtask

  task automatic run_file(input string path);
    int fd;
    int fields;
    int reduce_cycles;
    int factor_cycles;
    int cholesky_cycles;
    int invert_cycles;
    logic [31:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "case %s %d %d %d\n", case_name, case_mode, case_clear, case_not_pd);
      if (fields != 4) begin
        if (!$feof(fd)) begin
          report($sformatf("unparsed case header in %s", path));
        end
        break;
      end
      for (int w = 0; w < 128; w++) begin
        fields = $fscanf(fd, " %h", initial_words[w]);
        if (fields != 1) report($sformatf("%s: unparsed memory word", case_name));
      end
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 8; k++) begin
          fields = $fscanf(fd, " %h", word);
          if (fields != 1) report($sformatf("%s: unparsed sum", case_name));
          sums[i][k] = word;
        end
      end
      for (int w = 0; w < 128; w++) begin
        fields = $fscanf(fd, " %h", expected[w]);
        if (fields != 1) report($sformatf("%s: unparsed expected word", case_name));
      end
      for (int j = 0; j < 8; j++) begin
        fields = $fscanf(fd, " %h", pivots[j]);
        if (fields != 1) report($sformatf("%s: unparsed pivot", case_name));
      end

      for (int w = 0; w < 128; w++) begin
        memory[w] = initial_words[w];
      end
      if (case_mode == 0) begin
        run_reduce(case_clear != 0, reduce_cycles);
        if (reduce_cycles > reduce_cycles_max) reduce_cycles_max = reduce_cycles;
      end
      run_factor(factor_cycles, cholesky_cycles, invert_cycles);
      if (factor_cycles > factor_cycles_max) factor_cycles_max = factor_cycles;
      if (cholesky_cycles > cholesky_cycles_max) cholesky_cycles_max = cholesky_cycles;
      if (invert_cycles > invert_cycles_max) invert_cycles_max = invert_cycles;
      if (factor_cycles - cholesky_cycles - invert_cycles > load_cycles_max) begin
        load_cycles_max = factor_cycles - cholesky_cycles - invert_cycles;
      end
      wait_cycles(2);
      check_case();
    end
    $fclose(fd);
  endtask

  // window reads and writes on the memory left by the last case
  task automatic run_window();
    logic [63:0] word;
    logic [7:0]  addr;
    logic [31:0] data;
    int          start;
    for (int n = 0; n < 400; n++) begin
      addr = 8'($urandom);
      data = $urandom;
      word = memory[addr[7:1]];
      @(negedge clk);
      fwin_valid = 1'b1;
      fwin_write = n % 2 == 1;
      fwin_addr = addr;
      fwin_wdata = data;
      start = cycle;
      @(negedge clk);
      fwin_valid = 1'b0;
      fwin_write = 1'bx;
      fwin_addr = 'x;
      fwin_wdata = 'x;
      while (!fwin_done && cycle - start < 20) begin
        @(negedge clk);
      end
      if (!fwin_done) begin
        report("window access timed out");
      end else if (n % 2 == 0) begin
        if (fwin_rdata !== (addr[0] ? word[63:32] : word[31:0])) begin
          report($sformatf("window read of %0d gave %08x", addr, fwin_rdata));
        end
      end else begin
        @(negedge clk);
        if (memory[addr[7:1]] !== (addr[0] ? {data, word[31:0]} : {word[63:32], data})) begin
          report($sformatf("window write of %0d left %016x", addr, memory[addr[7:1]]));
        end
      end
      wait_cycles(n % 3);
    end
  endtask

  // a reset in the middle of a factor step, then the same step again
  task automatic run_reset(input string path);
    int fd;
    int fields;
    int cycles;
    int cholesky;
    int invert;
    logic [31:0] word;
    int parsed;
    fd = $fopen(path, "r");
    parsed = $fscanf(fd, "case %s %d %d %d\n", case_name, case_mode, case_clear, case_not_pd);
    for (int w = 0; w < 128; w++) begin
      fields = $fscanf(fd, " %h", initial_words[w]);
      parsed += fields;
    end
    for (int i = 0; i < 64; i++) begin
      fields = $fscanf(fd, " %h", word);
      sums[i / 8][i % 8] = word;
      parsed += fields;
    end
    for (int w = 0; w < 128; w++) begin
      fields = $fscanf(fd, " %h", expected[w]);
      parsed += fields;
    end
    for (int j = 0; j < 8; j++) begin
      fields = $fscanf(fd, " %h", pivots[j]);
      parsed += fields;
    end
    $fclose(fd);
    if (parsed != 4 + 128 + 64 + 128 + 8) begin
      report("unparsed reset case");
      return;
    end
    if (case_mode != 1) begin
      report("reset case must be a factor-only case");
      return;
    end
    for (int w = 0; w < 128; w++) begin
      memory[w] = initial_words[w];
    end
    @(negedge clk);
    factor_start = 1'b1;
    pivot_count = 0;
    pivot_bad = 1'b0;
    @(negedge clk);
    factor_start = 1'b0;
    wait_cycles(300);
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;
    wait_cycles(40);
    for (int w = 0; w < 128; w++) begin
      memory[w] = initial_words[w];
    end
    case_name = {case_name, "_after_reset"};
    run_factor(cycles, cholesky, invert);
    $display("after reset: factor step %0d cycles (cholesky %0d, inversion %0d)", cycles, cholesky, invert);
    wait_cycles(2);
    check_case();
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "factor_cases.hex";
    end
    load_count = 0;
    load_order_errors = 0;
    wait_cycles(5);
    reset = 1'b0;
    wait_cycles(5);

    run_file(path);
    run_window();
    run_reset(path);

    $display("reduce: %0d cycles from start to done", reduce_cycles_max);
    $display("factor step: %0d cycles from start to done (Cholesky %0d, inversion %0d, last X row and load %0d)",
             factor_cycles_max, cholesky_cycles_max, invert_cycles_max, load_cycles_max);
    $display("%0d cases, %0d failed, %0d errors", cases_run, cases_failed, errors);
    if (errors == 0 && cases_run > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    running = 1'b0;
  end

endmodule
