`timescale 1ns/1ps

module ahb_cdc_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.3;
  localparam int HRESET_CYCLES = 8;
  localparam int RST_HCLK_CYCLES = 8;
  localparam int RST_CLK_CYCLES = 16;
  localparam int TIMEOUT = 200;
  localparam int SETTLE = 40;
  localparam int SWEEP_CYCLES = 16;
  localparam real WATCHDOG = 500_000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_GRAM_ROWS = 12'h010;
  localparam logic [11:0] ADDR_APPLY_ROWS = 12'h014;
  localparam logic [11:0] ADDR_WINDOW = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4247_4f01;
  localparam logic [31:0] CONFIG_VALUE = {24'd0, 4'(bgo_pkg::LANES), 4'(bgo_pkg::TILES)};

  localparam logic [4:0] CTRL_GRAM = 5'h01;
  localparam logic [4:0] CTRL_FACTOR = 5'h02;
  localparam logic [4:0] CTRL_APPLY = 5'h04;
  localparam logic [4:0] CTRL_SELF = 5'h08;
  localparam logic [4:0] CTRL_CLEAR = 5'h10;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // clocks
  real clk_period = 1.237;
  real clk_phase = 0.41;
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    int clk_ps;
    int phase_ps;
    if ($value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_period = clk_ps / 1000.0;
    end
    if ($value$plusargs("clk_phase_ps=%d", phase_ps)) begin
      clk_phase = phase_ps / 1000.0;
    end
    #(clk_phase);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic reset;

  bgo_reset_sync u_reset_sync (
    .clk(clk),
    .test_mode(1'b0),
    .reset_n_async(rst_n),
    .reset_sync(reset)
  );

  // bus
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready_stall = 1'b0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // the bus reaches either the pair under test or bgo_ahb alone
  bit target_alone = 1'b0;
  logic pair_hreadyout;
  logic [31:0] pair_hrdata;
  logic pair_hresp;
  logic alone_hreadyout;
  logic [31:0] alone_hrdata;
  logic alone_hresp;

  assign hreadyout = target_alone ? alone_hreadyout : pair_hreadyout;
  assign hrdata = target_alone ? alone_hrdata : pair_hrdata;
  assign hresp = target_alone ? alone_hresp : pair_hresp;
  assign hready = hreadyout & ~hready_stall;

  // crossing
  logic h_cmd_start;
  logic [4:0] h_cmd_flags;
  logic [15:0] h_cmd_gram_rows;
  logic [15:0] h_cmd_apply_rows;
  logic h_cmd_done;
  logic h_cmd_ok;
  logic h_win_start;
  logic h_win_write;
  logic [7:0] h_win_addr;
  logic [31:0] h_win_wdata;
  logic h_win_done;
  logic h_win_ok;
  logic [31:0] h_win_rdata;
  logic [3:0] h_status;
  logic h_compute_reset;

  // compute side
  logic cmd_valid;
  logic [4:0] cmd_flags;
  logic [15:0] cmd_gram_rows;
  logic [15:0] cmd_apply_rows;
  logic cmd_resp;
  logic cmd_ok;
  logic win_valid;
  logic win_write;
  logic [7:0] win_addr;
  logic [31:0] win_wdata;
  logic win_resp;
  logic win_ok;
  logic [31:0] win_rdata;
  logic [3:0] status = '0;
  logic fabric_reset;

  bgo_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(1'b0),
    .ahb_hsel(hsel & ~target_alone),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hready),
    .ahb_hreadyout(pair_hreadyout),
    .ahb_hrdata(pair_hrdata),
    .ahb_hresp(pair_hresp),
    .h_cmd_start(h_cmd_start),
    .h_cmd_flags(h_cmd_flags),
    .h_cmd_gram_rows(h_cmd_gram_rows),
    .h_cmd_apply_rows(h_cmd_apply_rows),
    .h_cmd_done(h_cmd_done),
    .h_cmd_ok(h_cmd_ok),
    .h_win_start(h_win_start),
    .h_win_write(h_win_write),
    .h_win_addr(h_win_addr),
    .h_win_wdata(h_win_wdata),
    .h_win_done(h_win_done),
    .h_win_ok(h_win_ok),
    .h_win_rdata(h_win_rdata),
    .h_status(h_status),
    .h_compute_reset(h_compute_reset)
  );

  bgo_cdc u_cdc (
    .clk(clk),
    .reset(reset),
    .hclk(hclk),
    .hresetn(hresetn),
    .h_cmd_start(h_cmd_start),
    .h_cmd_flags(h_cmd_flags),
    .h_cmd_gram_rows(h_cmd_gram_rows),
    .h_cmd_apply_rows(h_cmd_apply_rows),
    .h_cmd_done(h_cmd_done),
    .h_cmd_ok(h_cmd_ok),
    .h_win_start(h_win_start),
    .h_win_write(h_win_write),
    .h_win_addr(h_win_addr),
    .h_win_wdata(h_win_wdata),
    .h_win_done(h_win_done),
    .h_win_ok(h_win_ok),
    .h_win_rdata(h_win_rdata),
    .h_status(h_status),
    .h_compute_reset(h_compute_reset),
    .cmd_valid(cmd_valid),
    .cmd_flags(cmd_flags),
    .cmd_gram_rows(cmd_gram_rows),
    .cmd_apply_rows(cmd_apply_rows),
    .cmd_resp(cmd_resp),
    .cmd_ok(cmd_ok),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_resp(win_resp),
    .win_ok(win_ok),
    .win_rdata(win_rdata),
    .status(status),
    .fabric_reset(fabric_reset)
  );

  // bgo_ahb alone, with the crossing side driven by the testbench
  logic alone_cmd_start;
  logic [4:0] alone_cmd_flags;
  logic [15:0] alone_cmd_gram_rows;
  logic [15:0] alone_cmd_apply_rows;
  logic alone_cmd_done = 1'b0;
  logic alone_win_start;
  logic alone_win_write;
  logic [7:0] alone_win_addr;
  logic [31:0] alone_win_wdata;
  logic alone_win_done = 1'b0;
  logic alone_ok = 1'b0;
  logic [31:0] alone_rdata = '0;
  logic alone_compute_reset = 1'b0;

  bgo_ahb u_ahb_alone (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(1'b0),
    .ahb_hsel(hsel & target_alone),
    .ahb_haddr(haddr),
    .ahb_htrans(htrans),
    .ahb_hwrite(hwrite),
    .ahb_hsize(hsize),
    .ahb_hwdata(hwdata),
    .ahb_hready(hready),
    .ahb_hreadyout(alone_hreadyout),
    .ahb_hrdata(alone_hrdata),
    .ahb_hresp(alone_hresp),
    .h_cmd_start(alone_cmd_start),
    .h_cmd_flags(alone_cmd_flags),
    .h_cmd_gram_rows(alone_cmd_gram_rows),
    .h_cmd_apply_rows(alone_cmd_apply_rows),
    .h_cmd_done(alone_cmd_done),
    .h_cmd_ok(alone_ok),
    .h_win_start(alone_win_start),
    .h_win_write(alone_win_write),
    .h_win_addr(alone_win_addr),
    .h_win_wdata(alone_win_wdata),
    .h_win_done(alone_win_done),
    .h_win_ok(alone_ok),
    .h_win_rdata(alone_rdata),
    .h_status(4'b1010),
    .h_compute_reset(alone_compute_reset)
  );

  // crossing stub: done after alone_delay cycles, request fields kept until then
  int alone_delay = 3;
  int alone_starts = 0;
  int alone_faults = 0;
  bit alone_raise_reset = 1'b0;

  always @(negedge hclk) begin
    if (alone_cmd_start | alone_win_start) begin
      logic [77:0] fields;
      bit window;
      alone_starts++;
      window = alone_win_start;
      fields = {alone_cmd_flags, alone_cmd_gram_rows, alone_cmd_apply_rows, alone_win_write, alone_win_addr, alone_win_wdata};
      repeat (alone_delay) begin
        @(negedge hclk);
        if (fields != {alone_cmd_flags, alone_cmd_gram_rows, alone_cmd_apply_rows, alone_win_write, alone_win_addr, alone_win_wdata}) begin
          alone_faults++;
        end
      end
      if (alone_raise_reset) begin
        alone_compute_reset = 1'b1;
      end
      alone_cmd_done = !window;
      alone_win_done = window;
      @(negedge hclk);
      alone_cmd_done = 1'b0;
      alone_win_done = 1'b0;
    end
  end

  // interface between bgo_ahb and bgo_cdc
  bit outstanding = 1'b0;
  bit compute_reset_before = 1'b1;
  int interface_faults = 0;

  always @(negedge hclk) begin
    if (!hresetn) begin
      outstanding = 1'b0;
    end else begin
      if ((h_cmd_start | h_win_start) & compute_reset_before) begin
        interface_faults++;
      end
      if (outstanding & h_compute_reset & ~((h_cmd_done | h_win_done) & ~h_cmd_ok & ~h_win_ok)) begin
        interface_faults++;
      end
      if (((h_cmd_done & h_cmd_ok) | (h_win_done & h_win_ok)) & h_compute_reset) begin
        interface_faults++;
      end
      if (h_cmd_done | h_win_done) begin
        outstanding = 1'b0;
      end
      if (h_cmd_start | h_win_start) begin
        outstanding = 1'b1;
      end
    end
    compute_reset_before = h_compute_reset;
  end

  // late resolution of the first flop of each synchronizer. a change is taken
  // one cycle late with a chance of late_percent, as after metastability
  int late_percent = 30;
  bit request_late = 1'b0;
  bit acknowledge_late = 1'b0;
  bit compute_reset_late = 1'b0;
  bit fabric_reset_late = 1'b0;
  bit status_late = 1'b0;
  bit compute_reset_late_next = 1'b0;

  function automatic bit late_now();
    return $urandom_range(99) < late_percent;
  endfunction

  always @(posedge clk) begin : late_request
    logic old_value;
    old_value = u_cdc.u_request_sync.stage1;
    if (request_late) begin
      request_late = 1'b0;
    end else if (u_cdc.u_request_sync.async_in != old_value && late_now()) begin
      request_late = 1'b1;
      #(0.01);
      force u_cdc.u_request_sync.stage1 = old_value;
      @(negedge clk);
      release u_cdc.u_request_sync.stage1;
    end
  end

  always @(posedge clk) begin : late_fabric_reset
    logic old_value;
    old_value = u_cdc.u_fabric_reset_sync.stage1;
    if (fabric_reset_late) begin
      fabric_reset_late = 1'b0;
    end else if (u_cdc.u_fabric_reset_sync.async_in != old_value && late_now()) begin
      fabric_reset_late = 1'b1;
      #(0.01);
      force u_cdc.u_fabric_reset_sync.stage1 = old_value;
      @(negedge clk);
      release u_cdc.u_fabric_reset_sync.stage1;
    end
  end

  always @(posedge hclk) begin : late_acknowledge
    logic old_value;
    old_value = u_cdc.u_acknowledge_sync.stage1;
    if (acknowledge_late) begin
      acknowledge_late = 1'b0;
    end else if (u_cdc.u_acknowledge_sync.async_in != old_value && late_now()) begin
      acknowledge_late = 1'b1;
      #(0.01);
      force u_cdc.u_acknowledge_sync.stage1 = old_value;
      @(negedge hclk);
      release u_cdc.u_acknowledge_sync.stage1;
    end
  end

  always @(posedge hclk) begin : late_compute_reset
    logic old_value;
    old_value = u_cdc.u_compute_reset_sync.stage1;
    if (compute_reset_late) begin
      compute_reset_late = 1'b0;
    end else if (u_cdc.u_compute_reset_sync.async_in != old_value && (late_now() || compute_reset_late_next)) begin
      compute_reset_late = 1'b1;
      compute_reset_late_next = 1'b0;
      #(0.01);
      force u_cdc.u_compute_reset_sync.stage1 = old_value;
      @(negedge hclk);
      release u_cdc.u_compute_reset_sync.stage1;
    end
  end

  always @(posedge hclk) begin : late_status
    logic [3:0] old_value;
    old_value = u_cdc.u_status_sync.stage1;
    if (status_late) begin
      status_late = 1'b0;
    end else if (u_cdc.u_status_sync.async_in != old_value && late_now()) begin
      status_late = 1'b1;
      #(0.01);
      force u_cdc.u_status_sync.stage1 = old_value;
      @(negedge hclk);
      release u_cdc.u_status_sync.stage1;
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, name);
    end
  endtask

  // compute-side responder
  typedef struct packed {
    logic [4:0] flags;
    logic [15:0] gram_rows;
    logic [15:0] apply_rows;
  } command_t;

  typedef struct packed {
    logic write;
    logic [7:0] addr;
    logic [31:0] data;
  } window_t;

  int cmd_delay = 1;
  int win_delay = 3;
  bit refuse_cmd = 1'b0;
  bit refuse_win = 1'b0;
  logic [31:0] memory [256];

  command_t commands_seen [$];
  command_t commands_taken [$];
  window_t windows_seen [$];
  window_t windows_done [$];
  realtime request_time;
  int protocol_faults = 0;

  logic cmd_resp_q = 1'b0;
  logic cmd_ok_q = 1'b0;
  logic win_resp_q = 1'b0;
  logic win_ok_q = 1'b0;
  logic [31:0] win_rdata_q = '0;
  int cmd_left = -1;
  int win_left = -1;
  bit owed = 1'b0;
  command_t cmd_pending;
  window_t win_pending;

  assign cmd_resp = cmd_resp_q | (cmd_valid & (cmd_delay == 0));
  assign cmd_ok = (cmd_valid & (cmd_delay == 0)) ? ~refuse_cmd : cmd_ok_q;
  assign win_resp = win_resp_q;
  assign win_ok = win_ok_q;
  assign win_rdata = win_rdata_q;

  always @(posedge clk) begin
    cmd_resp_q <= 1'b0;
    win_resp_q <= 1'b0;

    if (reset) begin
      cmd_left = -1;
      win_left = -1;
      owed = 1'b0;
    end else begin
      // new requests
      if (cmd_valid) begin
        if (owed || win_valid) begin
          protocol_faults++;
        end
        cmd_pending = {cmd_flags, cmd_gram_rows, cmd_apply_rows};
        commands_seen.push_back(cmd_pending);
        request_time = $realtime;
        owed = 1'b1;
        cmd_left = (cmd_delay == 0) ? -1 : cmd_delay;
      end
      if (win_valid) begin
        if (owed && !cmd_valid) begin
          protocol_faults++;
        end
        win_pending = {win_write, win_addr, win_wdata};
        windows_seen.push_back(win_pending);
        request_time = $realtime;
        owed = 1'b1;
        win_left = win_delay;
      end

      // responses given in the cycle that ends here
      if (cmd_resp) begin
        if (!owed) begin
          protocol_faults++;
        end
        if (cmd_ok) begin
          commands_taken.push_back(cmd_pending);
        end
        owed = 1'b0;
      end
      if (win_resp) begin
        if (!owed) begin
          protocol_faults++;
        end
        if (win_ok) begin
          windows_done.push_back(win_pending);
          if (win_pending.write) begin
            memory[win_pending.addr] = win_pending.data;
          end
        end
        owed = 1'b0;
      end

      // response schedule
      if (cmd_left == 1) begin
        cmd_resp_q <= 1'b1;
        cmd_ok_q <= ~refuse_cmd;
        cmd_left = -1;
      end else if (cmd_left > 1) begin
        cmd_left--;
      end
      if (win_left == 1) begin
        win_resp_q <= 1'b1;
        win_ok_q <= ~refuse_win;
        win_rdata_q <= win_pending.write ? 32'hdead_0000 | 32'(win_pending.addr) : memory[win_pending.addr];
        win_left = -1;
      end else if (win_left > 1) begin
        win_left--;
      end
    end
  end

  // no request may leave the crossing in a cycle after a clear
  logic clear_before = 1'b1;

  always @(negedge clk) begin
    if ((cmd_valid | win_valid) & clear_before) begin
      protocol_faults++;
    end
    if (cmd_valid & win_valid) begin
      protocol_faults++;
    end
    clear_before = reset | fabric_reset;
  end

  // bus outputs while hresetn is low
  logic hreset_before = 1'b1;
  int idle_faults = 0;

  always @(negedge hclk) begin
    if (hreset_before & ~(hreadyout & ~hresp & (hrdata == '0))) begin
      idle_faults++;
    end
    hreset_before = ~hresetn;
  end

  // AHB-Lite manager
  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct {
    bit complete;
    bit error;
    bit protocol_ok;
    logic [31:0] rdata;
    int cycles;
  } result_t;

  transfer_t plan [$];
  result_t results [$];
  bit bus_aborted;
  int bus_idle_faults = 0;

  function automatic transfer_t transfer(input bit write, input logic [11:0] addr,
                                         input logic [31:0] wdata = 32'd0,
                                         input logic [2:0] size = 3'd2,
                                         input logic [1:0] trans = HTRANS_NONSEQ,
                                         input bit sel = 1'b1);
    transfer_t item;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.addr = addr;
    item.size = size;
    item.wdata = wdata;
    return item;
  endfunction

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = 32'h0bad_f00d;
  endtask

  task automatic next_drive();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // plan with pipelined address and data phases, the first address phase
  // presented at once (call it at a drive point)
  task automatic run_plan();
    int issue;
    int data;
    bit ready;
    bit reset_seen;
    bit error_started;
    issue = 0;
    data = -1;
    error_started = 1'b0;
    bus_aborted = 1'b0;
    results.delete();
    for (int i = 0; i < plan.size(); i++) begin
      results.push_back('{complete: 1'b0, error: 1'b0, protocol_ok: 1'b1, rdata: '0, cycles: 0});
    end

    forever begin
      if (issue < plan.size()) begin
        hsel = plan[issue].sel;
        htrans = plan[issue].trans;
        hwrite = plan[issue].write;
        haddr = plan[issue].addr;
        hsize = plan[issue].size;
      end else begin
        hsel = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        haddr = '0;
        hsize = 3'd2;
      end
      hwdata = (data >= 0) ? plan[data].wdata : 32'h0bad_f00d;

      @(negedge hclk);
      if (data >= 0) begin
        results[data].cycles++;
        if (error_started) begin
          if (!(hreadyout && hresp)) begin
            results[data].protocol_ok = 1'b0;
          end
          results[data].complete = 1'b1;
          results[data].error = 1'b1;
        end else if (!hreadyout && hresp) begin
          error_started = 1'b1;
        end else if (hreadyout && hresp) begin
          results[data].protocol_ok = 1'b0;
          results[data].complete = 1'b1;
          results[data].error = 1'b1;
        end else if (hreadyout) begin
          results[data].complete = 1'b1;
          results[data].rdata = hrdata;
        end
        if (hrdata != '0 && !(hreadyout && !hresp && !plan[data].write && plan[data].trans[1])) begin
          results[data].protocol_ok = 1'b0;
        end
        if (results[data].cycles > TIMEOUT) begin
          results[data].protocol_ok = 1'b0;
          bus_aborted = 1'b1;
          drive_idle();
          return;
        end
      end else if (!(hreadyout && !hresp && hrdata == '0)) begin
        bus_idle_faults++;
      end
      ready = hready;
      reset_seen = !hresetn;

      next_drive();
      if (reset_seen) begin
        bus_aborted = 1'b1;
        drive_idle();
        return;
      end
      if (ready) begin
        error_started = 1'b0;
        if (issue < plan.size()) begin
          data = plan[issue].sel ? issue : -1;
          if (!plan[issue].sel) begin
            results[issue].complete = 1'b1;
          end
          issue++;
        end else begin
          data = -1;
        end
        if (issue >= plan.size() && data < 0) begin
          drive_idle();
          return;
        end
      end
    end
  endtask

  // single transfers
  bit last_error;
  logic [31:0] last_rdata;
  int last_cycles;
  bit last_ok;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata = 32'd0,
                        input logic [2:0] size = 3'd2);
    plan.delete();
    plan.push_back(transfer(write, addr, wdata, size));
    run_plan();
    last_error = results[0].error;
    last_rdata = results[0].rdata;
    last_cycles = results[0].cycles;
    last_ok = results[0].complete && results[0].protocol_ok && !bus_aborted;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string name);
    access(1'b0, addr);
    check(last_ok && !last_error && last_rdata == value,
          $sformatf("%s: read 0x%03h gave 0x%08h error %0d, expected 0x%08h", name, addr, last_rdata, last_error, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input bit error, input string name);
    access(1'b1, addr, value);
    check(last_ok && last_error == error,
          $sformatf("%s: write 0x%03h error %0d, expected %0d", name, addr, last_error, error));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string name);
    int commands;
    int windows;
    commands = commands_seen.size();
    windows = windows_seen.size();
    access(write, addr, 32'h0000_0007, size);
    idle(SETTLE);
    check(last_ok && last_error && commands_seen.size() == commands && windows_seen.size() == windows,
          $sformatf("%s: 0x%03h size %0d write %0d not refused alone", name, addr, size, write));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_drive();
    end
  endtask

  function automatic logic [31:0] pattern(input int word);
    return 32'h5a00_0000 ^ (word * 32'h0001_0203) ^ 32'(word << 24);
  endfunction

  // latencies of accesses that completed with OKAY, in hclk cycles
  int cmd_cycles_min = 1000;
  int cmd_cycles_max = 0;
  int win_cycles_min = 1000;
  int win_cycles_max = 0;

  task automatic note_cycles(input bit window, input int cycles);
    if (window) begin
      win_cycles_min = (cycles < win_cycles_min) ? cycles : win_cycles_min;
      win_cycles_max = (cycles > win_cycles_max) ? cycles : win_cycles_max;
    end else begin
      cmd_cycles_min = (cycles < cmd_cycles_min) ? cycles : cmd_cycles_min;
      cmd_cycles_max = (cycles > cmd_cycles_max) ? cycles : cmd_cycles_max;
    end
  endtask

  // one command, checked for response and effect
  task automatic command(input logic [4:0] flags, input logic [15:0] gram_rows, input logic [15:0] apply_rows,
                         input bit refused, input string name);
    int seen;
    int taken;
    command_t expected;
    seen = commands_seen.size();
    taken = commands_taken.size();
    expected = {flags, gram_rows, apply_rows};
    access(1'b1, ADDR_CTRL, {27'h7ff_ffff, flags});
    idle(SETTLE);
    if (!last_error) begin
      note_cycles(1'b0, last_cycles);
    end
    check(last_ok && last_error == refused && commands_seen.size() == seen + 1
          && commands_seen[commands_seen.size() - 1] == expected
          && commands_taken.size() == taken + (refused ? 0 : 1),
          $sformatf("%s: command 0x%02h error %0d, %0d seen", name, flags, last_error, commands_seen.size() - seen));
  endtask

  task automatic window_write(input int word, input logic [31:0] value, input bit refused, input string name);
    int done;
    done = windows_done.size();
    access(1'b1, ADDR_WINDOW + 12'(word * 4), value);
    idle(4);
    if (!last_error) begin
      note_cycles(1'b1, last_cycles);
    end
    check(last_ok && last_error == refused && windows_done.size() == done + (refused ? 0 : 1)
          && (refused || memory[word] == value),
          $sformatf("%s: window write %0d error %0d", name, word, last_error));
  endtask

  task automatic window_read(input int word, input bit refused, input string name);
    int done;
    done = windows_done.size();
    access(1'b0, ADDR_WINDOW + 12'(word * 4));
    idle(4);
    if (!last_error) begin
      note_cycles(1'b1, last_cycles);
    end
    check(last_ok && last_error == refused && windows_done.size() == done + (refused ? 0 : 1)
          && (refused || last_rdata == memory[word]),
          $sformatf("%s: window read %0d gave 0x%08h error %0d, expected 0x%08h", name, word, last_rdata,
                    last_error, memory[word]));
  endtask

  // resets
  real rst_low_time;
  int hresetn_cycles = HRESET_CYCLES;

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(rst_low_time);
    rst_n = 1'b1;
  endtask

  // at a drive point, for the minimum length
  task automatic pulse_hresetn();
    hresetn = 1'b0;
    idle(hresetn_cycles);
    hresetn = 1'b1;
  endtask

  task automatic wait_compute_ready();
    wait (rst_n);
    while (reset || h_compute_reset) begin
      next_drive();
    end
    idle(2);
  endtask

  // a command and a window read after a reset, and no request that was not asked for
  task automatic after_reset(input string name);
    int seen;
    int windows;
    seen = commands_seen.size();
    windows = windows_seen.size();
    idle(SETTLE);
    check(commands_seen.size() == seen && windows_seen.size() == windows,
          $sformatf("%s: %0d commands and %0d window accesses appeared after the reset", name,
                    commands_seen.size() - seen, windows_seen.size() - windows));
    command(CTRL_FACTOR | CTRL_APPLY, 16'd33, 16'd44, 1'b0, {name, ", command after reset"});
    window_read(77, 1'b0, {name, ", window read after reset"});
  endtask

  // the transfer started in a sweep
  typedef enum {
    KIND_COMMAND,
    KIND_WINDOW_WRITE,
    KIND_WINDOW_READ
  } kind_t;

  logic [31:0] memory_before [256];
  realtime rst_fall_time;
  int sweep_okay = 0;
  int sweep_error = 0;
  int sweep_taken_error = 0;
  int sweep_aborted_taken = 0;
  int sweep_aborted_dropped = 0;

  task automatic start_kind(input kind_t kind, input int step);
    plan.delete();
    case (kind)
      KIND_COMMAND: begin
        plan.push_back(transfer(1'b1, ADDR_CTRL, {27'd0, CTRL_GRAM | CTRL_SELF | CTRL_CLEAR}));
      end
      KIND_WINDOW_WRITE: begin
        plan.push_back(transfer(1'b1, ADDR_WINDOW + 12'(step * 4), 32'hc0de_0000 + 32'(step)));
      end
      default: begin
        plan.push_back(transfer(1'b0, ADDR_WINDOW + 12'(step * 4)));
      end
    endcase
    run_plan();
  endtask

  // effect of the swept transfer: at most once, and exactly the one written
  task automatic check_effect(input kind_t kind, input int step, input int seen, input int taken, input int done,
                              input int seen_end, input int taken_end, input string name);
    command_t expected_command;
    window_t expected_window;
    bit once;
    expected_command = {CTRL_GRAM | CTRL_SELF | CTRL_CLEAR, 16'd33, 16'd44};
    expected_window = {kind == KIND_WINDOW_WRITE, 8'(step), (kind == KIND_WINDOW_WRITE) ? 32'hc0de_0000 + 32'(step) : 32'd0};
    once = 1'b1;
    if (kind == KIND_COMMAND) begin
      for (int i = seen; i < seen_end; i++) begin
        once &= commands_seen[i] == expected_command;
      end
      for (int i = taken; i < taken_end; i++) begin
        once &= commands_taken[i] == expected_command;
      end
      once &= seen_end <= seen + 1;
      once &= taken_end <= taken + 1;
    end else begin
      for (int i = done; i < windows_done.size(); i++) begin
        once &= windows_done[i] == expected_window;
      end
      once &= windows_done.size() <= done + 1;
    end
    for (int w = 0; w < 256; w++) begin
      if (!(kind == KIND_WINDOW_WRITE && w == step && windows_done.size() == done + 1)) begin
        once &= memory[w] == memory_before[w];
      end
    end
    check(once, $sformatf("%s: effect not exactly the one written", name));
  endtask

  task automatic sweep_rst_n(input kind_t kind, input int offset, input real phase, input string name);
    int seen;
    int taken;
    int done;
    real delay;
    bit okay;
    bit complete;
    bit effect;
    seen = commands_seen.size();
    taken = commands_taken.size();
    done = windows_done.size();
    memory_before = memory;
    request_time = 0;
    delay = offset * HCLK_PERIOD + phase;
    fork
      start_kind(kind, offset);
      begin
        #(delay);
        rst_fall_time = $realtime;
        pulse_rst_n();
      end
    join
    okay = !results[0].error;
    complete = results[0].complete && results[0].protocol_ok && !bus_aborted;
    wait_compute_ready();
    idle(4);
    if (kind == KIND_COMMAND) begin
      effect = commands_taken.size() == taken + 1;
    end else begin
      effect = windows_done.size() == done + 1;
    end
    if (okay) begin
      sweep_okay++;
    end else if (effect) begin
      sweep_taken_error++;
    end else begin
      sweep_error++;
    end
    check(complete, $sformatf("%s: transfer did not complete", name));
    check(!okay || effect, $sformatf("%s: OKAY without effect", name));
    check(!okay || kind != KIND_WINDOW_READ || results[0].rdata == memory[offset],
          $sformatf("%s: read data 0x%08h", name, results[0].rdata));
    check(!okay || (request_time != 0 && request_time < rst_fall_time),
          $sformatf("%s: OKAY for a request seen after rst_n fell", name));
    check_effect(kind, offset, seen, taken, done, commands_seen.size(), commands_taken.size(), name);
    after_reset(name);
  endtask

  task automatic sweep_hresetn(input kind_t kind, input int offset, input bit with_rst_n, input real phase,
                              input string name);
    int seen;
    int taken;
    int done;
    int seen_end;
    int taken_end;
    int windows;
    windows = windows_seen.size();
    seen = commands_seen.size();
    taken = commands_taken.size();
    done = windows_done.size();
    memory_before = memory;
    fork
      start_kind(kind, offset);
      begin
        idle(offset);
        #(phase);
        if (with_rst_n) begin
          fork
            pulse_rst_n();
          join_none
        end
        hresetn = 1'b0;
        idle(hresetn_cycles);
      end
    join

    // release, with an access in the first cycle after it
    seen_end = commands_seen.size();
    taken_end = commands_taken.size();
    if (bus_aborted && (seen_end > seen || windows_seen.size() > windows)) begin
      sweep_aborted_taken++;
    end else if (bus_aborted) begin
      sweep_aborted_dropped++;
    end
    case (offset % 4)
      0: begin
        plan.delete();
        plan.push_back(transfer(1'b1, ADDR_GRAM_ROWS, 32'hffff_0000 + 32'(offset)));
        plan.push_back(transfer(1'b0, ADDR_GRAM_ROWS));
        hresetn = 1'b1;
        run_plan();
        check(results[0].complete && !results[0].error && results[1].complete && !results[1].error
              && results[1].rdata == 32'(offset) && results[0].protocol_ok && results[1].protocol_ok,
              $sformatf("%s: first write and read after hresetn", name));
      end
      1: begin
        plan.delete();
        plan.push_back(transfer(1'b0, ADDR_ID));
        plan.push_back(transfer(1'b0, ADDR_APPLY_ROWS));
        hresetn = 1'b1;
        run_plan();
        check(results[0].complete && !results[0].error && results[0].rdata == ID_VALUE
              && results[1].complete && results[1].rdata == 32'd0,
              $sformatf("%s: first read after hresetn", name));
      end
      default: begin
        if (with_rst_n) begin
          hresetn = 1'b1;
          wait_compute_ready();
        end else begin
          plan.delete();
          plan.push_back(transfer(1'b1, ADDR_CTRL, 32'(CTRL_FACTOR)));
          hresetn = 1'b1;
          run_plan();
          idle(SETTLE);
          check(results[0].complete && !results[0].error && results[0].protocol_ok
                && commands_seen.size() == seen_end + 1 && commands_taken.size() == taken_end + 1
                && commands_seen[seen_end] == {CTRL_FACTOR, 16'd0, 16'd0},
                $sformatf("%s: first command after hresetn", name));
        end
      end
    endcase

    if (with_rst_n) begin
      wait_compute_ready();
    end
    idle(SETTLE);
    if (offset % 4 < 2 || with_rst_n) begin
      seen_end = commands_seen.size();
      taken_end = commands_taken.size();
    end
    check_effect(kind, offset, seen, taken, done, seen_end, taken_end, name);
    expect_read(ADDR_GRAM_ROWS, (offset % 4 == 0) ? 32'(offset) : 32'd0, {name, ", GRAM_ROWS"});
    expect_write(ADDR_GRAM_ROWS, 32'd33, 1'b0, name);
    expect_write(ADDR_APPLY_ROWS, 32'd44, 1'b0, name);
    after_reset(name);
  endtask

  // bgo_ahb against the crossing stub
  task automatic alone_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit ok,
                              input logic [31:0] rdata, input bit raise_reset, input bit error, input bit starts,
                              input logic [31:0] expected_rdata, input string name);
    int starts_before;
    starts_before = alone_starts;
    alone_ok = ok;
    alone_rdata = rdata;
    alone_raise_reset = raise_reset;
    access(write, addr, wdata);
    idle(4);
    check(last_ok && last_error == error && alone_starts == starts_before + (starts ? 1 : 0)
          && (error || last_rdata == expected_rdata),
          $sformatf("%s: error %0d, rdata 0x%08h, %0d started", name, last_error, last_rdata, alone_starts - starts_before));
    alone_raise_reset = 1'b0;
    alone_compute_reset = 1'b0;
    idle(2);
  endtask

  task automatic alone_tests();
    target_alone = 1'b1;
    alone_access(1'b1, ADDR_WINDOW + 12'h0c8, 32'h1111_2222, 1'b1, 32'hdead_beef, 1'b0, 1'b0, 1'b1, 32'd0,
                 "alone, window write returns no data");
    check(alone_win_write && alone_win_addr == 8'd50 && alone_win_wdata == 32'h1111_2222,
          "alone, window write fields");
    alone_access(1'b0, ADDR_WINDOW + 12'h3fc, 32'd0, 1'b1, 32'h1234_5678, 1'b0, 1'b0, 1'b1, 32'h1234_5678,
                 "alone, window read");
    check(!alone_win_write && alone_win_addr == 8'd255, "alone, window read fields");
    alone_access(1'b0, ADDR_WINDOW, 32'd0, 1'b0, 32'h1234_5678, 1'b0, 1'b1, 1'b1, 32'd0, "alone, window refused");
    expect_write(ADDR_GRAM_ROWS, 32'd61, 1'b0, "alone, GRAM_ROWS");
    expect_write(ADDR_APPLY_ROWS, 32'd62, 1'b0, "alone, APPLY_ROWS");
    expect_read(ADDR_STATUS, 32'h0000_000a, "alone, STATUS");
    alone_access(1'b1, ADDR_CTRL, 32'h0000_0007, 1'b1, 32'h5555_5555, 1'b0, 1'b0, 1'b1, 32'd0, "alone, command");
    check(alone_cmd_flags == 5'h07 && alone_cmd_gram_rows == 16'd61 && alone_cmd_apply_rows == 16'd62,
          "alone, command fields");
    alone_access(1'b1, ADDR_CTRL, 32'h0000_0007, 1'b0, 32'd0, 1'b0, 1'b1, 1'b1, 32'd0, "alone, command refused");
    alone_access(1'b1, ADDR_CTRL, 32'h0000_0007, 1'b1, 32'd0, 1'b1, 1'b1, 1'b1, 32'd0,
                 "alone, ok with the compute reset seen");
    alone_access(1'b0, ADDR_WINDOW, 32'd0, 1'b1, 32'h1234_5678, 1'b1, 1'b1, 1'b1, 32'd0,
                 "alone, window ok with the compute reset seen");
    alone_compute_reset = 1'b1;
    idle(2);
    alone_raise_reset = 1'b1;
    alone_access(1'b1, ADDR_CTRL, 32'h0000_0007, 1'b1, 32'd0, 1'b1, 1'b1, 1'b0, 32'd0,
                 "alone, command in compute reset");
    alone_compute_reset = 1'b1;
    idle(2);
    alone_access(1'b0, ADDR_WINDOW, 32'd0, 1'b1, 32'd0, 1'b1, 1'b1, 1'b0, 32'd0, "alone, window in compute reset");
    check(alone_faults == 0, "alone, request fields held until done");
    target_alone = 1'b0;
  endtask

  // rst_n clears the acknowledge of the last request, and the clear can reach
  // hclk before the compute reset does. the request still outstanding must
  // not end with the ok of the last one
  task automatic stale_ok_check();
    for (int trial = 0; trial < 8; trial++) begin
      int done;
      win_delay = 3;
      window_read(trial, 1'b0, "read before the outstanding one");
      done = windows_done.size();
      win_delay = 30;
      fork
        start_kind(KIND_WINDOW_READ, trial);
        begin
          #(12 * HCLK_PERIOD + trial * 0.31);
          compute_reset_late_next = 1'b1;
          pulse_rst_n();
        end
      join
      check(results[0].complete && results[0].protocol_ok && results[0].error && windows_done.size() == done,
            $sformatf("outstanding read %0d ends with ERROR after rst_n, late compute reset", trial));
      wait_compute_ready();
      idle(SETTLE);
    end
    win_delay = 3;
  endtask

  // a run that hangs fails
  initial begin
    #(WATCHDOG);
    failed++;
    $display("FAIL at %0t ps: watchdog", $time);
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "ahb_cdc_tb failed");
  end

  // status bits, within 4 hclk and 4 clk of a change
  task automatic status_check();
    for (int value = 0; value < 16; value++) begin
      @(posedge clk);
      #(0.1);
      status = 4'(value);
      #(4 * clk_period + 4 * HCLK_PERIOD);
      check(h_status == 4'(value), $sformatf("STATUS 0x%h seen within 4 hclk and 4 clk", value));
      next_drive();
      expect_read(ADDR_STATUS, 32'(value), $sformatf("STATUS 0x%h", value));
    end
    status = '0;
    idle(8);
  endtask

  initial begin
    kind_t kinds [3];
    string kind_names [3];
    kinds[0] = KIND_COMMAND;
    kinds[1] = KIND_WINDOW_WRITE;
    kinds[2] = KIND_WINDOW_READ;
    kind_names[0] = "CTRL write";
    kind_names[1] = "window write";
    kind_names[2] = "window read";

    for (int w = 0; w < 256; w++) begin
      memory[w] = pattern(w);
    end
    if ($value$plusargs("late_percent=%d", late_percent)) begin
    end
    rst_low_time = RST_HCLK_CYCLES * HCLK_PERIOD;
    #(1.0);
    if (RST_CLK_CYCLES * clk_period > rst_low_time) begin
      rst_low_time = RST_CLK_CYCLES * clk_period;
    end

    // shorter resets than the minimum, to find the margin
    begin
      int rst_ps;
      if ($value$plusargs("rst_ps=%d", rst_ps)) begin
        rst_low_time = rst_ps / 1000.0;
      end
      if ($value$plusargs("hresetn_cycles=%d", hresetn_cycles)) begin
      end
    end
    $display("clk period %0.3f ns, rst_n low %0.3f ns, hresetn low %0d hclk cycles, %0d%% late synchronizer captures",
             clk_period, rst_low_time, hresetn_cycles, late_percent);

    // power-up: rst_n first, then hresetn with a write in the first cycle after it
    drive_idle();
    idle(10);
    rst_n = 1'b1;
    idle(10);
    plan.delete();
    plan.push_back(transfer(1'b1, ADDR_APPLY_ROWS, 32'h0000_0123));
    plan.push_back(transfer(1'b1, ADDR_CTRL, {27'd0, CTRL_GRAM | CTRL_APPLY | CTRL_FACTOR}));
    hresetn = 1'b1;
    run_plan();
    idle(SETTLE);
    check(results[0].complete && !results[0].error && results[1].complete && !results[1].error
          && commands_seen.size() == 1 && commands_seen[0] == {CTRL_GRAM | CTRL_FACTOR | CTRL_APPLY, 16'd0, 16'h0123},
          "first write and command after the first release of hresetn");

    // registers
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_read(ADDR_CTRL, 32'd0, "CTRL reads 0");
    expect_read(ADDR_STATUS, 32'd0, "STATUS");
    expect_read(ADDR_GRAM_ROWS, 32'd0, "GRAM_ROWS reset");
    expect_read(ADDR_APPLY_ROWS, 32'h123, "APPLY_ROWS");
    expect_write(ADDR_GRAM_ROWS, 32'hffff_abcd, 1'b0, "GRAM_ROWS");
    expect_read(ADDR_GRAM_ROWS, 32'h0000_abcd, "GRAM_ROWS upper bits");
    expect_write(ADDR_APPLY_ROWS, 32'h1234_5678, 1'b0, "APPLY_ROWS");
    expect_read(ADDR_APPLY_ROWS, 32'h0000_5678, "APPLY_ROWS upper bits");

    // read-only registers, size, alignment and map
    expect_error(1'b1, ADDR_ID, 3'd2, "write ID");
    expect_error(1'b1, ADDR_CONFIG, 3'd2, "write CONFIG");
    expect_error(1'b1, ADDR_STATUS, 3'd2, "write STATUS");
    expect_read(ADDR_ID, ID_VALUE, "ID after write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after write");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, ADDR_GRAM_ROWS, 3'(size), "size of a register write");
        expect_error(1'b0, ADDR_GRAM_ROWS, 3'(size), "size of a register read");
        expect_error(1'b1, ADDR_CTRL, 3'(size), "size of a CTRL write");
        expect_error(1'b1, ADDR_WINDOW + 12'h010, 3'(size), "size of a window write");
        expect_error(1'b0, ADDR_WINDOW + 12'h010, 3'(size), "size of a window read");
      end
    end
    expect_read(ADDR_GRAM_ROWS, 32'h0000_abcd, "GRAM_ROWS after refused writes");
    expect_error(1'b1, 12'h011, 3'd2, "unaligned write");
    expect_error(1'b0, 12'h012, 3'd2, "unaligned read");
    expect_error(1'b1, 12'h00a, 3'd2, "unaligned CTRL write");
    expect_error(1'b1, 12'h401, 3'd2, "unaligned window write");
    expect_error(1'b0, 12'h7fe, 3'd2, "unaligned window read");
    expect_error(1'b0, 12'h018, 3'd2, "unmapped read 0x018");
    expect_error(1'b1, 12'h018, 3'd2, "unmapped write 0x018");
    expect_error(1'b0, 12'h3fc, 3'd2, "unmapped read 0x3fc");
    expect_error(1'b0, 12'h800, 3'd2, "unmapped read 0x800");
    expect_error(1'b1, 12'hffc, 3'd2, "unmapped write 0xffc");
    expect_read(ADDR_GRAM_ROWS, 32'h0000_abcd, "GRAM_ROWS after unmapped writes");

    // IDLE, BUSY, another subordinate, a stall by another subordinate
    plan.delete();
    plan.push_back(transfer(1'b1, ADDR_GRAM_ROWS, 32'd1, 3'd2, HTRANS_IDLE));
    plan.push_back(transfer(1'b1, ADDR_GRAM_ROWS, 32'd2, 3'd2, HTRANS_BUSY));
    plan.push_back(transfer(1'b1, ADDR_CTRL, 32'd3, 3'd2, HTRANS_BUSY));
    plan.push_back(transfer(1'b1, ADDR_GRAM_ROWS, 32'd4, 3'd2, HTRANS_NONSEQ, 1'b0));
    plan.push_back(transfer(1'b0, ADDR_GRAM_ROWS));
    run_plan();
    check(results[0].complete && !results[0].error && results[0].cycles == 1
          && results[1].complete && !results[1].error && results[1].cycles == 1
          && results[2].complete && !results[2].error && results[2].cycles == 1
          && results[4].rdata == 32'h0000_abcd && results[0].protocol_ok && results[1].protocol_ok,
          "IDLE and BUSY get a zero-wait OKAY and no effect");
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    haddr = ADDR_GRAM_ROWS;
    hready_stall = 1'b1;
    next_drive();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = 32'd9;
    hready_stall = 1'b0;
    next_drive();
    drive_idle();
    expect_read(ADDR_GRAM_ROWS, 32'h0000_abcd, "no address phase taken while HREADY is low");

    // pipelined: forwarding of a write to a read, and an ERROR followed by a read
    plan.delete();
    plan.push_back(transfer(1'b1, ADDR_GRAM_ROWS, 32'h0000_0021));
    plan.push_back(transfer(1'b0, ADDR_GRAM_ROWS));
    plan.push_back(transfer(1'b1, ADDR_APPLY_ROWS, 32'h0000_0022));
    plan.push_back(transfer(1'b0, ADDR_GRAM_ROWS));
    plan.push_back(transfer(1'b1, ADDR_ID, 32'h0000_0023));
    plan.push_back(transfer(1'b0, ADDR_APPLY_ROWS));
    plan.push_back(transfer(1'b0, 12'h018));
    plan.push_back(transfer(1'b0, ADDR_ID));
    run_plan();
    begin
      bit all_ok;
      all_ok = 1'b1;
      foreach (results[i]) begin
        all_ok &= results[i].complete && results[i].protocol_ok;
      end
      check(all_ok && !bus_aborted, "pipelined transfers complete with a legal response");
      check(results[1].rdata == 32'h21 && results[3].rdata == 32'h21 && results[5].rdata == 32'h22,
            "write data forwarded to a read that follows it");
      check(results[4].error && results[4].cycles == 2 && results[6].error && !results[7].error
            && results[7].rdata == ID_VALUE, "two-cycle ERROR, then the next transfer");
    end

    // commands
    expect_write(ADDR_GRAM_ROWS, 32'd5, 1'b0, "GRAM_ROWS for a command");
    expect_write(ADDR_APPLY_ROWS, 32'd7, 1'b0, "APPLY_ROWS for a command");
    for (int delay = 0; delay <= 4; delay++) begin
      cmd_delay = delay;
      command(CTRL_GRAM | CTRL_FACTOR | CTRL_APPLY, 16'd5, 16'd7, 1'b0, $sformatf("accepted, response after %0d", delay));
    end
    cmd_delay = 1;
    command(CTRL_GRAM | CTRL_SELF | CTRL_CLEAR, 16'd5, 16'd7, 1'b0, "GRAM SELF CLEAR");
    command(CTRL_FACTOR, 16'd5, 16'd7, 1'b0, "FACTOR alone");
    refuse_cmd = 1'b1;
    for (int delay = 0; delay <= 4; delay += 2) begin
      cmd_delay = delay;
      command(CTRL_APPLY, 16'd5, 16'd7, 1'b1, $sformatf("refused, response after %0d", delay));
    end
    refuse_cmd = 1'b0;
    cmd_delay = 1;
    begin
      logic [4:0] refused_flags [7];
      refused_flags = '{5'h00, 5'h08, 5'h10, 5'h18, 5'h0a, 5'h14, 5'h1e};
      foreach (refused_flags[i]) begin
        int seen;
        seen = commands_seen.size();
        access(1'b1, ADDR_CTRL, {27'd0, refused_flags[i]});
        idle(SETTLE);
        check(last_ok && last_error && commands_seen.size() == seen,
              $sformatf("CTRL 0x%02h refused locally", refused_flags[i]));
      end
    end
    plan.delete();
    plan.push_back(transfer(1'b1, ADDR_GRAM_ROWS, 32'd9));
    plan.push_back(transfer(1'b1, ADDR_CTRL, 32'(CTRL_GRAM)));
    plan.push_back(transfer(1'b0, ADDR_STATUS));
    run_plan();
    idle(SETTLE);
    check(!results[1].error && commands_seen[commands_seen.size() - 1] == {CTRL_GRAM, 16'd9, 16'd7},
          "CTRL write right after a GRAM_ROWS write takes the new value");

    // window
    for (int delay = 1; delay <= 8; delay++) begin
      win_delay = delay;
      window_write(delay * 3, 32'h1357_0000 + 32'(delay), 1'b0, $sformatf("window write, delay %0d", delay));
      window_read(delay * 3, 1'b0, $sformatf("window read, delay %0d", delay));
    end
    win_delay = 40;
    window_write(255, 32'hfeed_beef, 1'b0, "window write, long delay");
    window_read(255, 1'b0, "window read, long delay");
    win_delay = 3;
    window_read(0, 1'b0, "window word 0");
    refuse_win = 1'b1;
    window_write(5, 32'h0, 1'b1, "window write refused");
    window_read(5, 1'b1, "window read refused");
    refuse_win = 1'b0;
    window_read(5, 1'b0, "window word 5 unchanged");

    // status
    status_check();

    // accesses while the compute domain is in reset
    rst_n = 1'b0;
    idle(6);
    begin
      int seen;
      int windows;
      seen = commands_seen.size();
      windows = windows_seen.size();
      access(1'b1, ADDR_CTRL, 32'(CTRL_FACTOR));
      check(last_ok && last_error, "CTRL write in compute reset");
      access(1'b0, ADDR_WINDOW);
      check(last_ok && last_error, "window read in compute reset");
      access(1'b1, ADDR_WINDOW + 12'h004, 32'd0);
      check(last_ok && last_error, "window write in compute reset");
      expect_read(ADDR_GRAM_ROWS, 32'd9, "GRAM_ROWS kept in compute reset");
      expect_read(ADDR_APPLY_ROWS, 32'd7, "APPLY_ROWS kept in compute reset");
      rst_n = 1'b1;
      wait_compute_ready();
      idle(SETTLE);
      check(commands_seen.size() == seen && windows_seen.size() == windows, "nothing crossed in compute reset");
    end
    command(CTRL_FACTOR, 16'd9, 16'd7, 1'b0, "command after compute reset");
    window_read(1, 1'b0, "window after compute reset");

    // a completed command, then rst_n alone: nothing is run again
    begin
      int seen;
      command(CTRL_GRAM | CTRL_FACTOR, 16'd9, 16'd7, 1'b0, "command before rst_n");
      seen = commands_seen.size();
      pulse_rst_n();
      wait_compute_ready();
      idle(SETTLE);
      check(commands_seen.size() == seen, "no command replayed after rst_n");
      command(CTRL_GRAM | CTRL_FACTOR, 16'd9, 16'd7, 1'b0, "command after rst_n");
      seen = commands_seen.size();
      pulse_hresetn();
      idle(SETTLE);
      check(commands_seen.size() == seen, "no command replayed after hresetn");
    end

    stale_ok_check();

    // sweeps of each reset over every hclk cycle of a transfer
    expect_write(ADDR_GRAM_ROWS, 32'd33, 1'b0, "GRAM_ROWS for sweeps");
    expect_write(ADDR_APPLY_ROWS, 32'd44, 1'b0, "APPLY_ROWS for sweeps");
    // rst_n falls anywhere in the cycle, hresetn up to 1.9 ns after the edge
    for (int pass = 0; pass < 3; pass++) begin
      for (int k = 0; k < 3; k++) begin
        for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
          real phase;
          phase = offset * 0.613 + pass * 0.83;
          phase = phase - $floor(phase / HCLK_PERIOD) * HCLK_PERIOD;
          cmd_delay = (offset + pass) % 5;
          win_delay = 1 + (offset + pass) % 7;
          sweep_rst_n(kinds[k], offset, phase, $sformatf("rst_n at %0d + %0.3f ns, %s", offset, phase, kind_names[k]));
        end
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 3; k++) begin
        for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
          real phase;
          phase = offset * 0.53 + pass * 0.71;
          phase = phase - $floor(phase / 1.9) * 1.9;
          cmd_delay = (offset + pass) % 5;
          win_delay = 1 + (offset + pass) % 7;
          sweep_hresetn(kinds[k], offset, 1'b0, phase, $sformatf("hresetn at %0d + %0.3f ns, %s", offset,
                        phase + DRIVE_DELAY, kind_names[k]));
        end
      end
    end

    // a window response that arrives after hresetn has ended
    win_delay = 30;
    for (int offset = 0; offset < SWEEP_CYCLES; offset += 3) begin
      sweep_hresetn(KIND_WINDOW_READ, offset, 1'b0, 0.0, $sformatf("hresetn at %0d, slow window read", offset));
      sweep_hresetn(KIND_WINDOW_WRITE, offset, 1'b0, 0.0, $sformatf("hresetn at %0d, slow window write", offset));
    end
    win_delay = 3;

    // both resets
    for (int k = 0; k < 3; k++) begin
      for (int offset = 0; offset < SWEEP_CYCLES; offset += 3) begin
        sweep_hresetn(kinds[k], offset, 1'b1, 0.4, $sformatf("both resets at %0d, %s", offset, kind_names[k]));
      end
    end

    alone_tests();

    check(interface_faults == 0, $sformatf("crossing interface: %0d faults", interface_faults));
    check(protocol_faults == 0, $sformatf("compute-side protocol: %0d faults", protocol_faults));
    check(idle_faults == 0, $sformatf("bus outputs in hresetn: %0d faults", idle_faults));
    check(bus_idle_faults == 0, $sformatf("bus outputs between transfers: %0d faults", bus_idle_faults));
    $display("rst_n sweeps: %0d OKAY, %0d ERROR, %0d ERROR after the compute side had taken the access",
             sweep_okay, sweep_error, sweep_taken_error);
    $display("hresetn sweeps: %0d transfers cut, %0d of them taken by the compute side before the reset",
             sweep_aborted_taken + sweep_aborted_dropped, sweep_aborted_taken);
    $display("CTRL write OKAY in %0d to %0d hclk cycles, window access in %0d to %0d", cmd_cycles_min,
             cmd_cycles_max, win_cycles_min, win_cycles_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ahb_cdc_tb failed");
    end
    $finish;
  end

endmodule
