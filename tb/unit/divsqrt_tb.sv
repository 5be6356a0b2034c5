`timescale 1ns / 1ps

module divsqrt_tb;

  localparam int LATENCY = 27;
  localparam int MAX_FILES = 4;
  localparam int MAX_REPORTS = 20;

  logic        clk;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        start = 1'b0;
  logic        op = 1'b0;
  logic [31:0] x = '0;
  logic        busy;
  logic        done;
  logic [31:0] result;

  bgo_divsqrt dut (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start(start),
    .op(op),
    .x(x),
    .busy(busy),
    .done(done),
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
  logic        vec_op [$];
  logic [31:0] vec_x [$];
  logic [31:0] vec_expected [$];
  string       vec_where [$];

  task automatic load_file(input string path);
    int    fd;
    int    line_number;
    int    fields;
    string line;
    logic [3:0]  vo;
    logic [31:0] vx;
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
      fields = $sscanf(line, "%h %h %h", vo, vx, ve);
      if (fields != 3 || vo > 1) begin
        $fatal(1, "%s:%0d: unparsed line", path, line_number);
      end
      vec_op.push_back(vo[0]);
      vec_x.push_back(vx);
      vec_expected.push_back(ve);
      vec_where.push_back($sformatf("%s:%0d", path, line_number));
    end
    $fclose(fd);
  endtask

  string op_name [2] = '{"sqrt", "recip"};
  int    passed = 0;
  int    failed = 0;
  int    reports = 0;
  int    counts [2][2];

  task automatic report_failure(input string message);
    failed++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL: %s", message);
      reports++;
    end
  endtask

  // inputs change and outputs are checked at the falling edge, so the rising
  // edge sees them as flip-flop outputs of the cycle
  initial begin
    string       path;
    int          files;
    int          seed;
    int          index;
    int          waited;
    logic [31:0] held;

    files = 0;
    for (int i = 0; i < MAX_FILES; i++) begin
      if ($value$plusargs($sformatf("vectors%0d=%%s", i), path)) begin
        load_file(path);
        files++;
      end
    end
    if (files == 0 || vec_x.size() == 0) begin
      $fatal(1, "no vectors, use +vectors0=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("%0d vectors from %0d files", vec_x.size(), files);

    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    index = 0;
    while (index < vec_x.size()) begin
      // start cycle
      start = 1'b1;
      op = vec_op[index];
      x = vec_x[index];
      test_enable = ($urandom_range(0, 15) == 0);
      held = result;

      // busy cycles, with ignored start pulses
      waited = 0;
      while (waited < LATENCY + 4) begin
        @(negedge clk);
        waited++;
        start = 1'b0;
        if (done) begin
          break;
        end
        if (!busy) begin
          report_failure($sformatf("%s: busy low before done", vec_where[index]));
        end
        if (index > 0 && result !== held) begin
          report_failure($sformatf("%s: result changed before done", vec_where[index]));
        end
        x = $urandom();
        op = 1'($urandom_range(0, 1));
        start = (waited < LATENCY - 1) && ($urandom_range(0, 7) == 0);
      end

      // done cycle
      if (waited != LATENCY) begin
        report_failure($sformatf("%s: done after %0d cycles, expected %0d", vec_where[index], waited, LATENCY));
      end
      if (busy) begin
        report_failure($sformatf("%s: busy with done", vec_where[index]));
      end
      if (result === vec_expected[index]) begin
        passed++;
        counts[vec_op[index]][0]++;
      end else begin
        counts[vec_op[index]][1]++;
        report_failure($sformatf("%s: %s(%08h) = %08h, expected %08h", vec_where[index],
                                 op_name[vec_op[index]], vec_x[index], result, vec_expected[index]));
      end
      index++;

      // the next start goes in the done cycle now and then, otherwise after
      // a few idle cycles in which the result must hold
      if ($urandom_range(0, 3) != 0) begin
        held = result;
        repeat ($urandom_range(1, 3)) begin
          @(negedge clk);
          if (done || busy || result !== held) begin
            report_failure($sformatf("%s: not idle after done", vec_where[index-1]));
          end
        end
      end
    end

    $display("sqrt %0d passed, %0d failed, recip %0d passed, %0d failed",
             counts[0][0], counts[0][1], counts[1][0], counts[1][1]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    running = 1'b0;
  end

endmodule
