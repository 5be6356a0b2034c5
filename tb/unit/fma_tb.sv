`timescale 1ns / 1ps

module fma_tb;

  localparam int LATENCY = 6;
  localparam int MAX_FILES = 4;
  localparam int MAX_REPORTS = 20;

  logic        clk;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        out_valid;
  logic [31:0] result;

  bgo_fma dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .out_valid(out_valid),
    .result(result)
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

  // vectors
  logic [31:0] vec_a [$];
  logic [31:0] vec_b [$];
  logic [31:0] vec_c [$];
  logic [31:0] vec_expected [$];
  string       vec_where [$];

  task automatic load_file(input string path);
    int    fd;
    int    line_number;
    int    fields;
    string line;
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] vc;
    logic [31:0] ve;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", va, vb, vc, ve);
      if (fields != 4) begin
        $fatal(1, "%s:%0d: unparsed line", path, line_number);
      end
      vec_a.push_back(va);
      vec_b.push_back(vb);
      vec_c.push_back(vc);
      vec_expected.push_back(ve);
      vec_where.push_back($sformatf("%s:%0d", path, line_number));
    end
    $fclose(fd);
  endtask

  // issue record, indexed by cycle modulo 8
  int   cycle = 0;
  logic issued_valid [8];
  int   issued_index [8];
  int   passed = 0;
  int   failed = 0;
  int   reports = 0;

  task automatic report_failure(input string message);
    failed++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL cycle %0d: %s", cycle, message);
      reports++;
    end
  endtask

  // inputs change and outputs are checked at the falling edge, so the rising
  // edge sees them as flip-flop outputs of the cycle
  task automatic check_output();
    logic [2:0] slot;
    int         index;

    slot = 3'(cycle - LATENCY);
    if (reset || cycle < LATENCY) begin
      return;
    end
    if (out_valid !== issued_valid[slot]) begin
      report_failure($sformatf("out_valid %b, expected %b", out_valid, issued_valid[slot]));
    end else if (out_valid) begin
      index = issued_index[slot];
      if (result === vec_expected[index]) begin
        passed++;
      end else begin
        report_failure($sformatf("%s: fma(%08h, %08h, %08h) = %08h, expected %08h", vec_where[index],
                                 vec_a[index], vec_b[index], vec_c[index], result, vec_expected[index]));
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_output();
  endtask

  initial begin
    string path;
    int    files;
    int    next;
    int    seed;

    files = 0;
    for (int i = 0; i < MAX_FILES; i++) begin
      if ($value$plusargs($sformatf("vectors%0d=%%s", i), path)) begin
        load_file(path);
        files++;
      end
    end
    if (files == 0 || vec_a.size() == 0) begin
      $fatal(1, "no vectors, use +vectors0=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("%0d vectors from %0d files", vec_a.size(), files);

    for (int i = 0; i < 8; i++) begin
      issued_valid[i] = 1'b0;
    end

    repeat (3) begin
      next_cycle();
    end
    reset = 1'b0;

    // stream the vectors with random bubbles and scan-enable changes
    next = 0;
    while (next < vec_a.size()) begin
      next_cycle();
      test_enable = ($urandom_range(0, 15) == 0);
      if ($urandom_range(0, 4) != 0) begin
        in_valid = 1'b1;
        a = vec_a[next];
        b = vec_b[next];
        c = vec_c[next];
        issued_valid[3'(cycle)] = 1'b1;
        issued_index[3'(cycle)] = next;
        next++;
      end else begin
        in_valid = 1'b0;
        a = $urandom();
        b = $urandom();
        c = $urandom();
        issued_valid[3'(cycle)] = 1'b0;
      end
    end

    // drain
    repeat (LATENCY + 2) begin
      next_cycle();
      in_valid = 1'b0;
      issued_valid[3'(cycle)] = 1'b0;
    end

    // a reset with a full pipeline clears every valid bit
    repeat (LATENCY - 1) begin
      next_cycle();
      in_valid = 1'b1;
      issued_valid[3'(cycle)] = 1'b0;
    end
    next_cycle();
    reset = 1'b1;
    in_valid = 1'b0;
    next_cycle();
    reset = 1'b0;
    repeat (LATENCY + 1) begin
      next_cycle();
    end

    if (passed + failed < vec_a.size()) begin
      report_failure($sformatf("only %0d of %0d results seen", passed + failed, vec_a.size()));
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    running = 1'b0;
  end

endmodule
