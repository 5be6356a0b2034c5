module bgo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4247_4F01;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL   = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_GRAM   = 12'h010;
  localparam logic [11:0] ADDR_APPLY  = 12'h014;
  localparam logic [11:0] ADDR_WINDOW = 12'h400;

  localparam logic [31:0] CTRL_GRAM   = 32'h01;
  localparam logic [31:0] CTRL_FACTOR = 32'h02;
  localparam logic [31:0] CTRL_APPLY  = 32'h04;
  localparam logic [31:0] CTRL_SELF   = 32'h08;
  localparam logic [31:0] CTRL_CLEAR  = 32'h10;

  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

  localparam real HCLK_DRIVE_DELAY  = 0.5;
  localparam real HCLK_SAMPLE_DELAY = 2.0;
  localparam real TICK_DELAY        = 0.05;

  localparam int CASE_WORDS   = 1 << 18;
  localparam int MAX_COMMANDS = 512;
  localparam int AHB_SLOTS    = 4096;
  localparam int MAX_ERRORS   = 40;
  localparam int HRST_CYCLES  = 8;
  localparam int FACTOR_LIMIT = 1500;
  localparam int Q_PLACES     = 128;
  localparam int Q_RATE_ROWS  = 96;

  localparam logic [31:0] FILL_A = 32'hA5C3_0F5A;
  localparam logic [31:0] FILL_B = 32'h5A3C_F0A5;

  // ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        w_valid = 1'b0;
  logic        w_ready;
  logic [63:0] w_data = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  bgo_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  int    seed = 1;
  real   clk_period = 1.25;
  real   hclk_period = 2.5;
  real   clk_drive_delay = 0.25;
  real   clk_sample_delay = 0.95;
  real   hclk_phase = 0.3;
  int    rst_min_cycles = 16;
  real   watchdog_ns = 250000.0;
  bit    started = 1'b0;

  // random streams, one per user so that runs repeat exactly
  logic [31:0] rng_w, rng_s, rng_m, rng_junk, rng_test;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout logic [31:0] state, input int low, input int high);
    logic [31:0] r = next_random(state);
    return low + int'((r >> 4) % 32'(high - low + 1));
  endfunction

  // errors
  int error_count = 0;
  int cycle = 0;

  function automatic void fail(string msg);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR %0.3f ns clk %0d: %s", $realtime, cycle, msg);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic fatal(string msg);
    error_count++;
    $display("ERROR %0.3f ns clk %0d: %s", $realtime, cycle, msg);
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic string resp_name(logic resp);
    return resp ? "ERROR" : "OKAY";
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // case data
  string       case_name = "";
  logic [31:0] case_in[CASE_WORDS];
  logic [31:0] case_exp[CASE_WORDS];
  logic [31:0] case_probe[CASE_WORDS];
  int          in_len = 0;
  int          exp_len = 0;
  int          cmd_count = 0;
  logic [31:0] cmd_ctrl[MAX_COMMANDS];
  logic [31:0] cmd_gram_reg[MAX_COMMANDS];
  logic [31:0] cmd_apply_reg[MAX_COMMANDS];
  int          cmd_gram_rows[MAX_COMMANDS];
  int          cmd_apply_rows[MAX_COMMANDS];
  int          cmd_gram_beats[MAX_COMMANDS];
  int          cmd_apply_beats[MAX_COMMANDS];
  bit          cmd_accept[MAX_COMMANDS];
  logic [31:0] cmd_flags[MAX_COMMANDS];
  int          cmd_preload_at[MAX_COMMANDS];
  int          cmd_gram_at[MAX_COMMANDS];
  int          cmd_w_at[MAX_COMMANDS];
  int          cmd_apply_at[MAX_COMMANDS];
  int          cmd_exp_at[MAX_COMMANDS];

  // figures of each command, -1 where the command gives none
  real         fig_gram_interval[MAX_COMMANDS];
  real         fig_apply_interval[MAX_COMMANDS];
  real         fig_q_interval[MAX_COMMANDS];
  int          fig_q_longest[MAX_COMMANDS];
  int          fig_factor[MAX_COMMANDS];
  logic [31:0] last_status = '0;

  logic [1:0]  s_axis_kind = 2'd0;

  // clocks
  function automatic real wrap(real t, real period);
    return t - period * $floor(t / period);
  endfunction

  function automatic bit near(real t, real mark, real period);
    real d = wrap(t - mark, period);
    return d < 0.06 || d > period - 0.06;
  endfunction

  // hclk edges must not meet a clk edge or a clk-side input change, and
  // hclk-side input changes must not meet a clk edge, so the order of
  // events at one time step never decides a result
  function automatic bit phase_clashes(real phase);
    for (int k = 0; k < 40; k++) begin
      real edge_time = phase + k * hclk_period;
      real drive_time = edge_time + HCLK_DRIVE_DELAY;
      if (near(edge_time, clk_period / 2, clk_period) || near(edge_time, 0.0, clk_period) ||
          near(edge_time, clk_period / 2 + clk_drive_delay, clk_period) ||
          near(drive_time, clk_period / 2, clk_period))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin : clock_gen
    wait (started);
    fork
      forever begin
        #(clk_period / 2) clk = 1'b1;
        #(clk_period / 2) clk = 1'b0;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1'b1;
          #(hclk_period / 2) hclk = 1'b0;
          #(hclk_period / 2);
        end
      end
    join_none
  end

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
    #(TICK_DELAY);
  endtask

  task automatic htick(int n = 1);
    repeat (n) @(posedge hclk);
    #(TICK_DELAY);
  endtask

  // compute-domain reset and streams

  typedef enum int {PACE_FULL, PACE_RANDOM, PACE_HOLD, PACE_BURST} pace_t;

  pace_t w_pace = PACE_FULL;
  pace_t s_pace = PACE_FULL;
  pace_t m_pace = PACE_FULL;
  int    gap_percent = 30;
  int    w_stall = 0, s_stall = 0, m_stall = 0;
  int    m_burst_left = 0;
  bit    m_burst_on = 1'b0;
  bit    chaos = 1'b0;
  bit    junk_data = 1'b0;

  // test_mode, driven with the other clk-side inputs: held high for the whole
  // run with +test_mode=1 (no sign-off run does that, and every run then
  // fails: runs/mutants.rst), else high from cycle tm_from to cycle tm_to - 1,
  // counted from the W beat that tm_anchor_beats names once it is taken
  bit  tm_hold = 1'b0;
  int  tm_anchor_beats = 0;
  int  tm_offset = 0;
  int  tm_length = 0;
  int  tm_from = -1;
  int  tm_to = -1;

  logic [63:0] w_queue[$];
  logic [66:0] s_queue[$];
  bit          src_hold = 1'b0;
  bit          src_release_on_leave = 1'b0;

  // reset of the compute domain as seen at the ports
  bit  judged_clk = 1'b0;
  bit  dom_in_reset = 1'b0;
  bit  edge_in_reset = 1'b0;
  int  rst_low_edges = 0;
  int  rst_high_edges = 0;
  int  leave_cycle = -1;
  real t_fall = -1.0, t_rise = -1.0, t_enter = -1.0, t_leave = -1.0;
  real pred_t_leave = -1.0;
  bit  rst_pulse_req = 1'b0;
  bit  rst_pulse_active = 1'b0;
  int  rst_pulse_len = 0;
  int  rst_pulse_left = 0;

  // samples taken before each clk edge
  bit          smp_w_fire = 1'b0, smp_s_fire = 1'b0, smp_m_fire = 1'b0;
  logic [63:0] smp_m_data = '0;
  logic        smp_m_last = 1'b0;
  bit          fire_w = 1'b0, fire_s = 1'b0, fire_m = 1'b0;
  bit          m_pending = 1'b0;
  logic [63:0] m_pending_data = '0;
  logic        m_pending_last = 1'b0;

  // Q sink: one entry per expected packet
  int  qp_rows[$];
  int  qp_exp_at[$];
  bit  qp_compare[$];
  int  q_beat = 0;
  int  q_mismatches = 0;
  int  q_column0_mismatches = 0;

  // Q rows counted while m_axis_tready is held high, -1 when not counting
  int  q_rate_rows = -1;
  int  q_rate_first = -1;
  int  q_rate_last = -1;

  // command bookkeeping for the checks on s_axis_tready and the figures
  bit  tb_idle = 1'b1;
  bit  cmd_self = 1'b0;
  int  cmd_s_total = -1;
  int  cmd_s_taken = 0;
  int  st_s_beats[2];
  int  st_s_rows[2];
  int  st_first_row[2];
  int  st_last_row[2];
  int  st_w_beats = 0;
  // Q rows sent on m_axis_: count, cycles of the first and the last, longest interval
  int  st_q_rows = 0;
  int  st_q_first = -1;
  int  st_q_last = -1;
  int  st_q_longest = 0;
  int  st_last_gram_beat = -1;
  int  st_first_apply_beat = -1;
  int  s_ready_errors = 0;

  task automatic clear_command_stats();
    for (int k = 0; k < 2; k++) begin
      st_s_beats[k] = 0;
      st_s_rows[k] = 0;
      st_first_row[k] = -1;
      st_last_row[k] = -1;
    end
    st_w_beats = 0;
    st_q_rows = 0;
    st_q_first = -1;
    st_q_last = -1;
    st_q_longest = 0;
    st_last_gram_beat = -1;
    st_first_apply_beat = -1;
    cmd_s_taken = 0;
  endtask

  function automatic bit pace_gap(pace_t pace, inout int stall, inout logic [31:0] state);
    logic [31:0] r;
    if (pace == PACE_FULL) return 1'b0;
    if (pace == PACE_HOLD) return 1'b1;
    if (stall > 0) begin
      stall--;
      return 1'b1;
    end
    r = next_random(state);
    if (r[5:0] == 6'd0) begin
      stall = int'(r[10:6]);
      return 1'b1;
    end
    return int'((r >> 12) % 100) < gap_percent;
  endfunction

  function automatic void flush_streams();
    w_queue.delete();
    s_queue.delete();
    w_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    qp_rows.delete();
    qp_exp_at.delete();
    qp_compare.delete();
    q_beat = 0;
    q_mismatches = 0;
    q_column0_mismatches = 0;
    cmd_s_total = -1;
    cmd_self = 1'b0;
  endfunction

  function automatic void sink_take(logic [63:0] data, logic last);
    int beats;
    logic [63:0] expected;
    // a beat taken while rst_n is low belongs to the packet that the reset ends
    if (!rst_n) return;
    if (qp_rows.size() == 0) begin
      fail($sformatf("Q beat 0x%016h (tlast %0d) sent with no Q packet outstanding", data, last));
      return;
    end
    beats = qp_rows[0] * 4;
    if (last !== (q_beat == beats - 1))
      fail($sformatf("m_axis_tlast %0d on beat %0d of a %0d-beat Q packet", last, q_beat, beats));
    if (qp_compare[0]) begin
      expected = {case_exp[qp_exp_at[0] + 2 * q_beat + 1], case_exp[qp_exp_at[0] + 2 * q_beat]};
      if (data !== expected) begin
        q_mismatches++;
        if (data[31:0] !== expected[31:0] && q_beat % 4 == 0) q_column0_mismatches++;
        if (q_mismatches <= 8)
          fail($sformatf("Q row %0d beat %0d: expected 0x%016h, seen 0x%016h",
                         q_beat / 4, q_beat % 4, expected, data));
      end
    end
    q_beat++;
    if (q_beat % 4 == 0) begin
      if (st_q_rows == 0) st_q_first = cycle;
      else if (cycle - st_q_last > st_q_longest) st_q_longest = cycle - st_q_last;
      st_q_last = cycle;
      st_q_rows++;
    end
    if (q_rate_rows >= 0 && q_beat % 4 == 0) begin
      if (q_rate_first < 0) q_rate_first = cycle;
      q_rate_last = cycle;
      q_rate_rows++;
    end
    if (q_beat == beats) begin
      if (q_mismatches > 0)
        fail($sformatf("Q packet of %0d rows: %0d wrong beats, %0d of them in column 0", qp_rows[0],
                       q_mismatches, q_column0_mismatches));
      q_mismatches = 0;
      q_column0_mismatches = 0;
      void'(qp_rows.pop_front());
      void'(qp_exp_at.pop_front());
      void'(qp_compare.pop_front());
      q_beat = 0;
    end
  endfunction

  function automatic void clk_edge();
    cycle++;
    edge_in_reset = dom_in_reset;
    fire_w = smp_w_fire;
    fire_s = smp_s_fire;
    fire_m = smp_m_fire;
    if (judged_clk && edge_in_reset && (fire_w || fire_s || fire_m))
      fail($sformatf("handshake completed while the compute domain is in reset (w %0d, s_axis %0d, m_axis %0d)",
                     fire_w, fire_s, fire_m));
    if (rst_pulse_left > 0) rst_pulse_left--;
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges == 2) begin
        dom_in_reset = 1'b1;
        t_enter = $realtime;
        judged_clk = 1'b1;
      end
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
      if (dom_in_reset && rst_high_edges == 2) begin
        dom_in_reset = 1'b0;
        t_leave = $realtime;
        leave_cycle = cycle;
      end
    end
  endfunction

  function automatic void clk_drive();
    logic [66:0] beat;
    int kind;

    // beats taken at the last edge
    if (fire_w) begin
      w_valid = 1'b0;
      st_w_beats++;
      if (st_last_gram_beat < cycle) st_last_gram_beat = cycle;
    end
    if (fire_s) begin
      s_axis_tvalid = 1'b0;
      kind = int'(s_axis_kind);
      cmd_s_taken++;
      st_s_beats[kind]++;
      if (st_s_beats[kind] % 4 == 0) begin
        st_s_rows[kind]++;
        if (st_first_row[kind] < 0) st_first_row[kind] = cycle;
        st_last_row[kind] = cycle;
      end
      if (kind == 0 && st_last_gram_beat < cycle) st_last_gram_beat = cycle;
      if (kind == 1 && st_first_apply_beat < 0) st_first_apply_beat = cycle;
    end
    if (fire_m && judged_clk) sink_take(smp_m_data, smp_m_last);

    // rst_n requests
    if (rst_pulse_req) begin
      rst_pulse_req = 1'b0;
      rst_pulse_active = 1'b1;
      rst_pulse_left = rst_pulse_len;
      rst_n = 1'b0;
      t_fall = $realtime;
      pred_t_leave = $realtime - clk_drive_delay + (rst_pulse_len + 2) * clk_period;
      chaos = 1'b0;
      flush_streams();
    end else if (rst_pulse_active && rst_pulse_left == 0) begin
      rst_pulse_active = 1'b0;
      rst_n = 1'b1;
      t_rise = $realtime;
    end

    if (tm_anchor_beats > 0 && fire_w && st_w_beats == tm_anchor_beats) begin
      tm_anchor_beats = 0;
      tm_from = cycle + tm_offset;
      tm_to = tm_from + tm_length;
    end
    test_mode = tm_hold || (cycle >= tm_from && cycle < tm_to);

    if (chaos) begin
      logic [31:0] r = next_random(rng_junk);
      w_valid = r[0];
      s_axis_tvalid = r[1];
      s_axis_tlast = r[2];
      m_axis_tready = r[3];
      w_data = {next_random(rng_junk), next_random(rng_junk)};
      s_axis_tdata = {next_random(rng_junk), next_random(rng_junk)};
      return;
    end

    if (src_release_on_leave && leave_cycle == cycle) begin
      src_release_on_leave = 1'b0;
      src_hold = 1'b0;
    end

    // W source
    if (!w_valid) begin
      if (!src_hold && w_queue.size() > 0 && !pace_gap(w_pace, w_stall, rng_w)) begin
        w_data = w_queue.pop_front();
        w_valid = 1'b1;
      end else if (junk_data) begin
        w_data = {next_random(rng_junk), next_random(rng_junk)};
      end
    end

    // fabric source
    if (!s_axis_tvalid) begin
      if (!src_hold && s_queue.size() > 0 && !pace_gap(s_pace, s_stall, rng_s)) begin
        beat = s_queue.pop_front();
        s_axis_kind = beat[66:65];
        s_axis_tlast = beat[64];
        s_axis_tdata = beat[63:0];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tlast = junk_data ? rng_junk[7] : 1'b0;
        if (junk_data) s_axis_tdata = {next_random(rng_junk), next_random(rng_junk)};
      end
    end

    // Q sink
    case (m_pace)
      PACE_FULL:   m_axis_tready = 1'b1;
      PACE_HOLD:   m_axis_tready = 1'b0;
      PACE_RANDOM: m_axis_tready = !pace_gap(PACE_RANDOM, m_stall, rng_m);
      PACE_BURST: begin
        if (m_burst_left == 0) begin
          m_burst_on = !m_burst_on;
          m_burst_left = m_burst_on ? pick(rng_m, 1, 48) : pick(rng_m, 1, 80);
        end
        m_burst_left--;
        m_axis_tready = m_burst_on;
      end
      default:     m_axis_tready = 1'b1;
    endcase
  endfunction

  function automatic void clk_sample();
    bit must_be_low;
    smp_w_fire = w_valid && w_ready;
    smp_s_fire = s_axis_tvalid && s_axis_tready;
    smp_m_fire = m_axis_tvalid && m_axis_tready;
    smp_m_data = m_axis_tdata;
    smp_m_last = m_axis_tlast;
    if (!judged_clk) begin
      m_pending = 1'b0;
      return;
    end

    if ($isunknown({w_ready, s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      fail($sformatf("stream control output unknown: w_ready %b s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                     w_ready, s_axis_tready, m_axis_tvalid, m_axis_tlast));

    if (dom_in_reset && (w_ready || s_axis_tready || m_axis_tvalid))
      fail($sformatf("compute domain in reset but w_ready %0d s_axis_tready %0d m_axis_tvalid %0d",
                     w_ready, s_axis_tready, m_axis_tvalid));

    if (m_pending && !dom_in_reset) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (m_axis_tdata !== m_pending_data || m_axis_tlast !== m_pending_last)
        fail($sformatf("m_axis beat changed before it was taken: 0x%016h/%0d became 0x%016h/%0d",
                       m_pending_data, m_pending_last, m_axis_tdata, m_axis_tlast));
    end
    m_pending = m_axis_tvalid && !m_axis_tready && !dom_in_reset;
    m_pending_data = m_axis_tdata;
    m_pending_last = m_axis_tlast;

    must_be_low = tb_idle || (cmd_self && (w_queue.size() > 0 || w_valid)) ||
                  (cmd_s_total >= 0 && cmd_s_taken >= cmd_s_total);
    if (must_be_low && s_axis_tready && !dom_in_reset) begin
      s_ready_errors++;
      if (s_ready_errors <= 4)
        fail($sformatf("s_axis_tready high with no fabric packet due (idle %0d, self pass %0d, beats taken %0d of %0d)",
                       tb_idle, cmd_self, cmd_s_taken, cmd_s_total));
    end
  endfunction

  initial begin : clk_domain
    wait (started);
    forever begin
      @(posedge clk);
      clk_edge();
      #(clk_drive_delay);
      clk_drive();
      #(clk_sample_delay - clk_drive_delay);
      clk_sample();
    end
  end

  // AHB-Lite manager and monitor

  logic [1:0]  rq_trans[AHB_SLOTS];
  logic        rq_sel[AHB_SLOTS];
  logic [11:0] rq_addr[AHB_SLOTS];
  logic        rq_write[AHB_SLOTS];
  logic [2:0]  rq_size[AHB_SLOTS];
  logic [31:0] rq_wdata[AHB_SLOTS];
  real         rq_not_before[AHB_SLOTS];
  bit          rq_done[AHB_SLOTS];
  bit          rq_aborted[AHB_SLOTS];
  logic        rq_resp[AHB_SLOTS];
  logic [31:0] rq_rdata[AHB_SLOTS];
  real         rq_t_addr[AHB_SLOTS];
  real         rq_t_done[AHB_SLOTS];
  int          ahb_pending[$];
  int          ahb_next_id = 0;
  int          ap_id = -1;
  int          dp_id = -1;

  bit          h_chaos = 1'b0;
  bit          judged_h = 1'b0;
  bit          h_reset_at_edge = 1'b0;
  real         t_hedge = 0.0;
  logic        smp_hready = 1'b1;
  logic        smp_hresp = 1'b0;
  logic [31:0] smp_hrdata = '0;
  bit          mon_dp_real = 1'b0;
  bit          mon_prev_err1 = 1'b0;
  int          error_responses = 0;

  bit  hrst_pulse_req = 1'b0;
  bit  hrst_pulse_active = 1'b0;
  int  hrst_pulse_left = 0;
  int  hrst_pulse_len = HRST_CYCLES;
  real t_hrelease = -1.0;
  real t_hfirst_edge = -1.0;
  real t_ctrl_accepted = -1.0;
  int  status_reads_in_reset = 0;

  function automatic int ahb_push(logic [1:0] trans, logic sel, logic [11:0] addr, logic write,
                                  logic [2:0] size, logic [31:0] wdata, real not_before = 0.0);
    int id = ahb_next_id;
    ahb_next_id = (ahb_next_id + 1) % AHB_SLOTS;
    rq_trans[id] = trans;
    rq_sel[id] = sel;
    rq_addr[id] = addr;
    rq_write[id] = write;
    rq_size[id] = size;
    rq_wdata[id] = wdata;
    rq_not_before[id] = not_before;
    rq_done[id] = 1'b0;
    rq_aborted[id] = 1'b0;
    rq_resp[id] = 1'b0;
    rq_rdata[id] = '0;
    rq_t_addr[id] = -1.0;
    rq_t_done[id] = -1.0;
    ahb_pending.push_back(id);
    return id;
  endfunction

  function automatic void ahb_abort(int id);
    if (id < 0) return;
    rq_done[id] = 1'b1;
    rq_aborted[id] = 1'b1;
    rq_t_done[id] = t_hedge;
  endfunction

  // Once the hclk side has seen a compute reset, at most 3 hclk cycles after
  // the domain enters it, STATUS reads 0 until a CTRL write accepted after the
  // domain has left reset starts a command.
  function automatic void check_status_read(int id);
    bit real_read = rq_sel[id] && rq_trans[id][1] && !rq_write[id] && rq_size[id] == 3'd2;
    bit command_since = t_leave > t_enter && t_ctrl_accepted >= t_leave;
    if (!real_read || rq_addr[id] != ADDR_STATUS || rq_resp[id]) return;
    if (t_enter < 0 || rq_t_addr[id] < t_enter + 3.0 * hclk_period || command_since) return;
    status_reads_in_reset++;
    if (rq_rdata[id][3:0] !== 4'h0)
      fail($sformatf("STATUS 0x%01h read at %0.3f ns, %0.3f ns after the compute domain entered reset (BUSY must read 0 once the hclk side has seen the reset)",
                     rq_rdata[id][3:0], rq_t_addr[id], rq_t_addr[id] - t_enter));
  endfunction

  function automatic void drive_address(int id);
    if (id < 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr = 12'(next_random(rng_junk));
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end else begin
      ahb_hsel = rq_sel[id];
      ahb_htrans = rq_trans[id];
      ahb_haddr = rq_addr[id];
      ahb_hwrite = rq_write[id];
      ahb_hsize = rq_size[id];
    end
  endfunction

  function automatic void hclk_edge();
    t_hedge = $realtime;
    h_reset_at_edge = !hresetn;
    if (h_reset_at_edge) begin
      judged_h = 1'b1;
      mon_dp_real = 1'b0;
      mon_prev_err1 = 1'b0;
    end else if (smp_hready) begin
      mon_dp_real = ahb_hsel && ahb_htrans[1];
    end
    if (hrst_pulse_left > 0) hrst_pulse_left--;
    if (!h_reset_at_edge && t_hfirst_edge < 0 && t_hrelease >= 0) t_hfirst_edge = t_hedge;
  endfunction

  function automatic void hclk_drive();
    bit advance = 1'b0;
    if (h_reset_at_edge) begin
      ahb_abort(ap_id);
      ahb_abort(dp_id);
      ap_id = -1;
      dp_id = -1;
      advance = 1'b1;
    end else if (smp_hready) begin
      if (dp_id >= 0) begin
        rq_resp[dp_id] = smp_hresp;
        rq_rdata[dp_id] = smp_hrdata;
        rq_t_done[dp_id] = t_hedge;
        rq_done[dp_id] = 1'b1;
        if (smp_hresp) error_responses++;
        if (rq_addr[dp_id] == ADDR_CTRL && rq_write[dp_id] && rq_sel[dp_id] && rq_trans[dp_id][1] && !smp_hresp)
          t_ctrl_accepted = rq_t_addr[dp_id];
        check_status_read(dp_id);
      end
      dp_id = ap_id;
      if (dp_id >= 0) rq_t_addr[dp_id] = t_hedge;
      ap_id = -1;
      advance = 1'b1;
    end

    // hresetn requests, always in step with hclk
    if (hrst_pulse_req) begin
      hrst_pulse_req = 1'b0;
      hrst_pulse_active = 1'b1;
      hrst_pulse_left = hrst_pulse_len;
      hresetn = 1'b0;
      h_chaos = 1'b0;
      ahb_abort(ap_id);
      ap_id = -1;
    end else if (hrst_pulse_active && hrst_pulse_left == 0) begin
      hrst_pulse_active = 1'b0;
      hresetn = 1'b1;
      t_hrelease = $realtime;
      t_hfirst_edge = -1.0;
    end

    if (h_chaos) begin
      logic [31:0] r = next_random(rng_junk);
      ahb_hsel = r[0];
      ahb_htrans = r[2:1];
      ahb_hwrite = r[3];
      ahb_hsize = r[6:4];
      ahb_haddr = r[18:7];
      ahb_hwdata = next_random(rng_junk);
      return;
    end

    if (!hresetn) begin
      drive_address(-1);
      ahb_hwdata = next_random(rng_junk);
    end else if (advance) begin
      if (ahb_pending.size() > 0 && rq_not_before[ahb_pending[0]] < t_hedge + hclk_period)
        ap_id = ahb_pending.pop_front();
      drive_address(ap_id);
      if (dp_id >= 0 && rq_write[dp_id]) ahb_hwdata = rq_wdata[dp_id];
      else ahb_hwdata = next_random(rng_junk);
    end
  endfunction

  function automatic void hclk_sample();
    smp_hready = ahb_hreadyout;
    smp_hresp = ahb_hresp;
    smp_hrdata = ahb_hrdata;
    if (!judged_h) return;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail($sformatf("AHB response unknown: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
      return;
    end
    if (h_reset_at_edge) begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("hresetn low but HREADYOUT %0d HRESP %0d", ahb_hreadyout, ahb_hresp));
      mon_prev_err1 = 1'b0;
      return;
    end
    if (!mon_dp_real && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("no transfer in its data phase but HREADYOUT %0d HRESP %0d", ahb_hreadyout, ahb_hresp));
    end
    if (mon_prev_err1 && !(ahb_hreadyout && ahb_hresp)) begin
      fail($sformatf("ERROR response not completed in its second cycle (HREADYOUT %0d HRESP %0d)",
                     ahb_hreadyout, ahb_hresp));
    end
    if (!mon_prev_err1 && ahb_hreadyout && ahb_hresp) begin
      fail("ERROR response completed without its first cycle (HREADYOUT low, HRESP high)");
    end
    mon_prev_err1 = !ahb_hreadyout && ahb_hresp;
  endfunction

  initial begin : hclk_domain
    wait (started);
    forever begin
      @(posedge hclk);
      hclk_edge();
      #(HCLK_DRIVE_DELAY);
      hclk_drive();
      #(HCLK_SAMPLE_DELAY - HCLK_DRIVE_DELAY);
      hclk_sample();
    end
  end

  task automatic ahb_wait(int id);
    int n = 0;
    while (!rq_done[id]) begin
      htick();
      n++;
      if (n == 5000)
        fatal($sformatf("AHB transfer to 0x%03h (write %0d) did not complete in %0d hclk cycles",
                        rq_addr[id], rq_write[id], n));
    end
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic resp, output logic [31:0] rdata, input logic [2:0] size = 3'd2);
    int id = ahb_push(HTRANS_NONSEQ, 1'b1, addr, write, size, wdata);
    ahb_wait(id);
    if (rq_aborted[id]) fail($sformatf("AHB transfer to 0x%03h dropped without hresetn", addr));
    resp = rq_resp[id];
    rdata = rq_rdata[id];
  endtask

  task automatic do_write_expect(logic [11:0] addr, logic [31:0] data, logic error_expected, string what,
                              logic [2:0] size = 3'd2);
    logic resp;
    logic [31:0] unused;
    ahb_access(1'b1, addr, data, resp, unused, size);
    if (resp !== error_expected)
      fail($sformatf("%s: write 0x%08h to 0x%03h (HSIZE %0d) got %s, expected %s", what, data, addr, size,
                     resp_name(resp), resp_name(error_expected)));
  endtask

  task automatic do_read_reg(logic [11:0] addr, output logic [31:0] data, input string what);
    logic resp;
    ahb_access(1'b0, addr, 32'h0, resp, data);
    if (resp !== 1'b0) fail($sformatf("%s: read of 0x%03h got ERROR", what, addr));
  endtask

  task automatic do_read_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    do_read_reg(addr, data, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
  endtask

  task automatic do_read_error_expect(logic [11:0] addr, string what, logic [2:0] size = 3'd2);
    logic resp;
    logic [31:0] data;
    ahb_access(1'b0, addr, 32'h0, resp, data, size);
    if (resp !== 1'b1) fail($sformatf("%s: read of 0x%03h (HSIZE %0d) got OKAY, expected ERROR", what, addr, size));
  endtask

  // window access, pipelined
  logic [31:0] win_data[256];
  logic        win_err[256];

  task automatic do_window_read(int words[$]);
    int ids[$];
    foreach (words[k]) ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'(4 * words[k]), 1'b0, 3'd2, 32'h0));
    foreach (ids[k]) begin
      ahb_wait(ids[k]);
      win_data[words[k]] = rq_rdata[ids[k]];
      win_err[words[k]] = rq_resp[ids[k]] || rq_aborted[ids[k]];
    end
  endtask

  task automatic do_window_write(int words[$], logic [31:0] values[$], string what);
    int ids[$];
    foreach (words[k]) ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'(4 * words[k]), 1'b1, 3'd2, values[k]));
    foreach (ids[k]) begin
      ahb_wait(ids[k]);
      if (rq_resp[ids[k]] || rq_aborted[ids[k]])
        fail($sformatf("%s: window write of word %0d got ERROR", what, words[k]));
    end
  endtask

  // resets

  task automatic pulse_rst(int len);
    rst_pulse_len = len;
    rst_pulse_req = 1'b1;
    while (rst_pulse_req) tick();
  endtask

  // Delay rst_n by up to 7 clk cycles so that an hclk edge closely follows
  // the edge at which the domain enters reset. At that phase the hclk side
  // sees the reset latest.
  task automatic align_rst_entry();
    int best = 0;
    real best_offset = hclk_period;
    tick();
    for (int k = 0; k < 8; k++) begin
      real entry = $realtime - TICK_DELAY + (k + 2) * clk_period;
      real offset = wrap(t_hedge - entry, hclk_period);
      if (offset < best_offset) begin
        best_offset = offset;
        best = k;
      end
    end
    tick(best);
  endtask

  task automatic wait_rst_done();
    while (rst_pulse_req || rst_pulse_active || dom_in_reset) tick();
  endtask

  task automatic pulse_hrst(int len);
    hrst_pulse_len = len;
    hrst_pulse_req = 1'b1;
    while (hrst_pulse_req) htick();
  endtask

  task automatic wait_hrst_done();
    while (hrst_pulse_req || hrst_pulse_active) htick();
    htick();
  endtask

  // outcome of a CTRL write or window access that met an rst_n pulse
  function automatic void check_reset_outcome(int id, string what);
    real done = rq_t_done[id];
    if (!rq_done[id] || rq_aborted[id]) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    // the hclk side sees the compute reset up to three hclk cycles after entry
    if (t_enter > t_fall && done > t_enter + 3.0 * hclk_period && !rq_resp[id])
      fail($sformatf("%s: OKAY at %0.3f ns, over three hclk cycles after the compute domain entered reset at %0.3f ns",
                     what, done, t_enter));
    if (done < t_fall && rq_resp[id])
      fail($sformatf("%s: ERROR at %0.3f ns, before rst_n fell at %0.3f ns", what, done, t_fall));
  endfunction

  // case loading
  task automatic do_load_case(string name);
    string in_path = {"tests/cases/", name, ".in.hex"};
    string exp_path = {"tests/cases/", name, ".exp.hex"};
    int ip = 0, ep = 0;
    case_name = name;

    // a word that both fills leave alone was never written, so the
    // length is found whatever values the file holds
    for (int k = 0; k < CASE_WORDS; k++) begin
      case_in[k] = FILL_A;
      case_probe[k] = FILL_B;
    end
    $readmemh(in_path, case_in);
    $readmemh(in_path, case_probe);
    in_len = 0;
    while (in_len < CASE_WORDS && !(case_in[in_len] == FILL_A && case_probe[in_len] == FILL_B)) in_len++;

    for (int k = 0; k < CASE_WORDS; k++) begin
      case_exp[k] = FILL_A;
      case_probe[k] = FILL_B;
    end
    $readmemh(exp_path, case_exp);
    $readmemh(exp_path, case_probe);
    exp_len = 0;
    while (exp_len < CASE_WORDS && !(case_exp[exp_len] == FILL_A && case_probe[exp_len] == FILL_B)) exp_len++;

    if (in_len == 0) fatal($sformatf("case %s: %s missing or empty", name, in_path));
    if (in_len == CASE_WORDS) fatal($sformatf("case %s: %s larger than %0d words", name, in_path, CASE_WORDS));

    cmd_count = 0;
    forever begin
      if (ip >= in_len) fatal($sformatf("case %s: no end marker", name));
      if (case_in[ip] == 32'hFFFF_FFFF) break;
      if (cmd_count == MAX_COMMANDS) fatal($sformatf("case %s: more than %0d commands", name, MAX_COMMANDS));
      if (ip + 8 > in_len) fatal($sformatf("case %s: command %0d header truncated", name, cmd_count));
      cmd_ctrl[cmd_count] = case_in[ip];
      cmd_gram_reg[cmd_count] = case_in[ip + 1];
      cmd_apply_reg[cmd_count] = case_in[ip + 2];
      cmd_gram_rows[cmd_count] = int'(case_in[ip + 1][15:0]);
      cmd_apply_rows[cmd_count] = int'(case_in[ip + 2][15:0]);
      cmd_gram_beats[cmd_count] = int'(case_in[ip + 3]);
      cmd_apply_beats[cmd_count] = int'(case_in[ip + 4]);
      cmd_accept[cmd_count] = case_in[ip + 5][0];
      cmd_flags[cmd_count] = case_in[ip + 6];
      if (case_in[ip + 3] > 32'h0010_0000 || case_in[ip + 4] > 32'h0010_0000)
        fatal($sformatf("case %s: command %0d beat counts out of range", name, cmd_count));
      ip += 8;
      cmd_preload_at[cmd_count] = ip;
      if (cmd_flags[cmd_count][3]) ip += 64;
      cmd_gram_at[cmd_count] = ip;
      ip += 2 * cmd_gram_beats[cmd_count];
      cmd_w_at[cmd_count] = ip;
      if (cmd_ctrl[cmd_count][0]) ip += 8 * cmd_gram_rows[cmd_count];
      cmd_apply_at[cmd_count] = ip;
      ip += 2 * cmd_apply_beats[cmd_count];
      if (ip > in_len) fatal($sformatf("case %s: command %0d data truncated", name, cmd_count));
      cmd_exp_at[cmd_count] = -1;
      if (cmd_accept[cmd_count]) begin
        cmd_exp_at[cmd_count] = ep;
        ep += 193 + 8 * cmd_apply_rows[cmd_count];
      end
      fig_gram_interval[cmd_count] = -1.0;
      fig_apply_interval[cmd_count] = -1.0;
      fig_q_interval[cmd_count] = -1.0;
      fig_q_longest[cmd_count] = -1;
      fig_factor[cmd_count] = -1;
      cmd_count++;
    end
    if (ep != exp_len)
      fatal($sformatf("case %s: %s holds %0d words, its commands need %0d", name, exp_path, exp_len, ep));
    $display("case %s: %0d commands, %0d input words, %0d expected words", name, cmd_count, in_len, exp_len);
  endtask

  // commands

  function automatic string cmd_label(int n);
    return $sformatf("%s command %0d (CTRL 0x%02h, rows %0d/%0d)", case_name, n, cmd_ctrl[n][4:0],
                     cmd_gram_rows[n], cmd_apply_rows[n]);
  endfunction

  task automatic do_preload_gram(int n);
    int words[$];
    logic [31:0] values[$];
    for (int k = 0; k < 64; k++) begin
      words.push_back(k);
      values.push_back(case_in[cmd_preload_at[n] + k]);
    end
    do_window_write(words, values, $sformatf("%s preload", cmd_label(n)));
  endtask

  function automatic void queue_stimulus(int n, bit with_apply);
    int beats;
    beats = cmd_gram_beats[n];
    for (int b = 0; b < beats; b++)
      s_queue.push_back({2'd0, b == beats - 1, case_in[cmd_gram_at[n] + 2 * b + 1], case_in[cmd_gram_at[n] + 2 * b]});
    if (cmd_ctrl[n][0])
      for (int b = 0; b < 4 * cmd_gram_rows[n]; b++)
        w_queue.push_back({case_in[cmd_w_at[n] + 2 * b + 1], case_in[cmd_w_at[n] + 2 * b]});
    if (with_apply) queue_apply(n);
    cmd_s_total = with_apply ? cmd_gram_beats[n] + cmd_apply_beats[n] : -1;
    cmd_self = cmd_ctrl[n][3] && cmd_ctrl[n][0];
  endfunction

  function automatic void queue_apply(int n);
    int beats = cmd_apply_beats[n];
    for (int b = 0; b < beats; b++)
      s_queue.push_back({2'd1, b == beats - 1, case_in[cmd_apply_at[n] + 2 * b + 1], case_in[cmd_apply_at[n] + 2 * b]});
  endfunction

  function automatic bit q_expected(int n);
    return cmd_ctrl[n][2] && cmd_apply_rows[n] > 0 && cmd_apply_beats[n] > 0;
  endfunction

  // registers, stimulus and the CTRL write of an accepted command
  task automatic do_start_command(input int n, input bit with_apply, input real not_before, output int ctrl_id);
    if (cmd_flags[n][3]) do_preload_gram(n);
    do_write_expect(ADDR_GRAM, cmd_gram_reg[n], 1'b0, cmd_label(n));
    do_write_expect(ADDR_APPLY, cmd_apply_reg[n], 1'b0, cmd_label(n));
    clear_command_stats();
    queue_stimulus(n, with_apply);
    expect_q(n);
    tb_idle = 1'b0;
    ctrl_id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 1'b1, 3'd2, cmd_ctrl[n], not_before);
    ahb_wait(ctrl_id);
  endtask

  function automatic bit traffic_pending();
    return w_queue.size() > 0 || w_valid || s_queue.size() > 0 || s_axis_tvalid || qp_rows.size() > 0;
  endfunction

  function automatic string pending_text();
    return $sformatf("%0d W beats, %0d fabric beats, %0d Q packets (%0d beats of the first sent)",
                     w_queue.size() + int'(w_valid), s_queue.size() + int'(s_axis_tvalid), qp_rows.size(), q_beat);
  endfunction

  task automatic abandon_command();
    flush_streams();
    tb_idle = 1'b1;
  endtask

  // STATUS of the first read that showed BUSY 0 after a command
  logic [31:0] first_idle_status;

  task automatic do_wait_command_end(int n);
    logic [31:0] status;
    int budget = 20000 + 24 * (cmd_gram_beats[n] + 4 * cmd_gram_rows[n] + cmd_apply_beats[n] + 4 * cmd_apply_rows[n]);
    int deadline = cycle + budget;
    first_idle_status = 'x;
    forever begin
      do_read_reg(ADDR_STATUS, status, cmd_label(n));
      if (!status[0]) begin
        first_idle_status = status;
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: BUSY still set after %0d cycles, %s", cmd_label(n), budget, pending_text()));
        abandon_command();
        return;
      end
      htick(6);
    end
    if (w_queue.size() > 0 || w_valid || s_queue.size() > 0 || s_axis_tvalid)
      fail($sformatf("%s: BUSY clear with input beats still untaken, %s", cmd_label(n), pending_text()));
    else if (qp_rows.size() > 0)
      fail($sformatf("%s: BUSY clear before the Q packet was sent, %s", cmd_label(n), pending_text()));
    while (traffic_pending() && cycle < deadline) tick();
    if (traffic_pending()) begin
      fail($sformatf("%s: traffic did not finish, %s", cmd_label(n), pending_text()));
      abandon_command();
    end
  endtask

  task automatic do_compare_matrix(int n, string name, int base_word, int exp_base, bit quick);
    int words[$];
    int shown = 0;
    if (quick) begin
      words.push_back(0);
      words.push_back(7);
      words.push_back(pick(rng_test, 8, 62));
      words.push_back(63);
    end else begin
      for (int k = 0; k < 64; k++) words.push_back(k);
    end
    foreach (words[k]) words[k] += base_word;
    do_window_read(words);
    foreach (words[k]) begin
      int e = words[k] - base_word;
      logic [31:0] expected = case_exp[exp_base + e];
      if (win_err[words[k]]) begin
        fail($sformatf("%s: window read of %s[%0d][%0d] got ERROR", cmd_label(n), name, e / 8, e % 8));
      end else if (win_data[words[k]] !== expected) begin
        shown++;
        if (shown <= 4)
          fail($sformatf("%s: %s[%0d][%0d] expected 0x%08h, read 0x%08h", cmd_label(n), name, e / 8, e % 8,
                         expected, win_data[words[k]]));
      end
    end
    if (shown > 4) fail($sformatf("%s: %s has %0d wrong words in all", cmd_label(n), name, shown));
  endtask

  task automatic do_finish_command(int n, bit quick);
    logic [31:0] status;
    logic [31:0] expected;
    do_wait_command_end(n);

    // STATUS settles within 4 hclk plus 4 clk cycles
    htick(6);
    do_read_reg(ADDR_STATUS, status, cmd_label(n));
    last_status = status;
    expected = case_exp[cmd_exp_at[n]];
    if (status[0]) fail($sformatf("%s: BUSY set again after the command ended", cmd_label(n)));
    if (cmd_flags[n][4] && status[3:1] !== expected[3:1])
      fail($sformatf("%s: STATUS 0x%01h, expected NOT_PD/FAILED/X_VALID %03b", cmd_label(n), status[3:0],
                     expected[3:1]));
    // the read that first showed BUSY 0 already shows the command's final bits
    if (cmd_flags[n][4] && first_idle_status[3:1] !== expected[3:1])
      fail($sformatf("%s: first STATUS with BUSY 0 was 0x%01h, expected NOT_PD/FAILED/X_VALID %03b", cmd_label(n),
                     first_idle_status[3:0], expected[3:1]));

    if (cmd_flags[n][0]) do_compare_matrix(n, "G", 0, cmd_exp_at[n] + 1, quick);
    if (cmd_flags[n][1]) do_compare_matrix(n, "R", 64, cmd_exp_at[n] + 65, quick);
    if (cmd_flags[n][2]) do_compare_matrix(n, "X", 128, cmd_exp_at[n] + 129, quick);

    if (st_s_rows[0] > 1)
      fig_gram_interval[n] = real'(st_last_row[0] - st_first_row[0]) / (st_s_rows[0] - 1);
    if (st_s_rows[1] > 1)
      fig_apply_interval[n] = real'(st_last_row[1] - st_first_row[1]) / (st_s_rows[1] - 1);
    if (st_q_rows > 1) begin
      fig_q_interval[n] = real'(st_q_last - st_q_first) / (st_q_rows - 1);
      fig_q_longest[n] = st_q_longest;
    end
    if (cmd_ctrl[n][0] && cmd_ctrl[n][1] && st_last_gram_beat >= 0 && st_first_apply_beat >= 0)
      fig_factor[n] = st_first_apply_beat - st_last_gram_beat;
    cmd_self = 1'b0;
    cmd_s_total = -1;
    tb_idle = 1'b1;
  endtask

  task automatic do_run_refused(int n);
    logic [31:0] status_before;
    if (cmd_flags[n][3]) do_preload_gram(n);
    do_write_expect(ADDR_GRAM, cmd_gram_reg[n], 1'b0, cmd_label(n));
    do_write_expect(ADDR_APPLY, cmd_apply_reg[n], 1'b0, cmd_label(n));
    do_read_reg(ADDR_STATUS, status_before, cmd_label(n));
    do_write_expect(ADDR_CTRL, cmd_ctrl[n], 1'b1, cmd_label(n));
    htick(6);
    do_read_expect(ADDR_STATUS, status_before, 32'hF, {cmd_label(n), " after the refused write"});
  endtask

  task automatic do_run_command(int n, bit quick = 1'b0);
    int id;
    if (!cmd_accept[n]) begin
      do_run_refused(n);
      return;
    end
    do_start_command(n, 1'b1, 0.0, id);
    if (rq_resp[id]) begin
      fail($sformatf("%s: CTRL write refused", cmd_label(n)));
      abandon_command();
      return;
    end
    do_finish_command(n, quick);
  endtask

  // first command of the case that runs all three steps on clean packets
  function automatic int full_command();
    for (int n = 0; n < cmd_count; n++)
      if (cmd_accept[n] && (cmd_ctrl[n] & 32'h0F) == (CTRL_GRAM | CTRL_FACTOR | CTRL_APPLY) &&
          cmd_gram_rows[n] >= 4 && cmd_apply_rows[n] >= 4 &&
          cmd_gram_beats[n] == 4 * cmd_gram_rows[n] && cmd_apply_beats[n] == 4 * cmd_apply_rows[n])
        return n;
    return -1;
  endfunction

  // shared checks
  logic [31:0] config_value = '0;

  task automatic do_check_identity();
    do_read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    do_read_reg(ADDR_CONFIG, config_value, "CONFIG");
    if (config_value[3:0] != 4'd8) fail($sformatf("CONFIG tiles %0d, expected 8", config_value[3:0]));
    if (config_value[7:4] != 4'd1 && config_value[7:4] != 4'd2)
      fail($sformatf("CONFIG LANES %0d, expected 1 or 2", config_value[7:4]));
  endtask

  task automatic do_check_reset_values(string what, logic [31:0] status, logic [31:0] status_mask);
    do_check_identity();
    do_read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
    do_read_expect(ADDR_STATUS, status, status_mask, {what, ": STATUS"});
    do_read_expect(ADDR_GRAM, 32'h0, 32'hFFFF_FFFF, {what, ": GRAM_ROWS"});
    do_read_expect(ADDR_APPLY, 32'h0, 32'hFFFF_FFFF, {what, ": APPLY_ROWS"});
  endtask

  function automatic logic [31:0] float_of(int value);
    int top = 0;
    if (value == 0) return 32'h0;
    for (int b = 0; b < 24; b++) if (value >> b != 0) top = b;
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  function automatic bit inputs_pending();
    return w_queue.size() > 0 || w_valid || s_queue.size() > 0 || s_axis_tvalid;
  endfunction

  function automatic void expect_q(int n);
    if (!q_expected(n)) return;
    qp_rows.push_back(cmd_apply_rows[n]);
    qp_exp_at.push_back(cmd_exp_at[n] + 193);
    qp_compare.push_back(cmd_flags[n][5]);
  endfunction

  // tests reach the helpers through one host process, so that the
  // simulator builds each helper once instead of once for every call
  typedef enum int {
    OP_WRITE, OP_READ_EXPECT, OP_READ, OP_READ_ERROR, OP_WINDOW_READ, OP_WINDOW_WRITE, OP_PRELOAD,
    OP_START, OP_FINISH, OP_RUN, OP_IDENTITY, OP_RESET_VALUES, OP_LOAD
  } op_t;

  op_t         op_code = OP_IDENTITY;
  bit          op_pending = 1'b0;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_mask = '0;
  logic        op_flag = 1'b0;
  logic [2:0]  op_size = 3'd2;
  string       op_what = "";
  int          op_n = 0;
  real         op_time = 0.0;
  int          op_words[$];
  logic [31:0] op_values[$];
  int          op_id = 0;
  logic [31:0] op_rdata = '0;

  initial begin : host
    forever begin
      wait (op_pending);
      case (op_code)
        OP_WRITE:        do_write_expect(op_addr, op_data, op_flag, op_what, op_size);
        OP_READ_EXPECT:  do_read_expect(op_addr, op_data, op_mask, op_what);
        OP_READ:         do_read_reg(op_addr, op_rdata, op_what);
        OP_READ_ERROR:   do_read_error_expect(op_addr, op_what, op_size);
        OP_WINDOW_READ:  do_window_read(op_words);
        OP_WINDOW_WRITE: do_window_write(op_words, op_values, op_what);
        OP_PRELOAD:      do_preload_gram(op_n);
        OP_START:        do_start_command(op_n, op_flag, op_time, op_id);
        OP_FINISH:       do_finish_command(op_n, op_flag);
        OP_RUN:          do_run_command(op_n, op_flag);
        OP_IDENTITY:     do_check_identity();
        OP_RESET_VALUES: do_check_reset_values(op_what, op_data, op_mask);
        OP_LOAD:         do_load_case(op_what);
        default:         fail("bench: unknown host operation");
      endcase
      op_pending = 1'b0;
    end
  end

  task automatic host_call(op_t code);
    op_code = code;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] data, logic error_expected, string what,
                              logic [2:0] size = 3'd2);
    op_addr = addr;
    op_data = data;
    op_flag = error_expected;
    op_what = what;
    op_size = size;
    host_call(OP_WRITE);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    op_addr = addr;
    op_data = expected;
    op_mask = mask;
    op_what = what;
    host_call(OP_READ_EXPECT);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input string what);
    op_addr = addr;
    op_what = what;
    host_call(OP_READ);
    data = op_rdata;
  endtask

  task automatic read_error_expect(logic [11:0] addr, string what, logic [2:0] size = 3'd2);
    op_addr = addr;
    op_what = what;
    op_size = size;
    host_call(OP_READ_ERROR);
  endtask

  task automatic window_read(int words[$]);
    op_words = words;
    host_call(OP_WINDOW_READ);
  endtask

  task automatic window_write(int words[$], logic [31:0] values[$], string what);
    op_words = words;
    op_values = values;
    op_what = what;
    host_call(OP_WINDOW_WRITE);
  endtask

  task automatic window_read_one(int word);
    op_words.delete();
    op_words.push_back(word);
    host_call(OP_WINDOW_READ);
  endtask

  task automatic window_write_one(int word, logic [31:0] value, string what);
    op_words.delete();
    op_values.delete();
    op_words.push_back(word);
    op_values.push_back(value);
    op_what = what;
    host_call(OP_WINDOW_WRITE);
  endtask

  task automatic preload_gram(int n);
    op_n = n;
    host_call(OP_PRELOAD);
  endtask

  task automatic start_command(input int n, input bit with_apply, input real not_before, output int ctrl_id);
    op_n = n;
    op_flag = with_apply;
    op_time = not_before;
    host_call(OP_START);
    ctrl_id = op_id;
  endtask

  task automatic finish_command(int n, bit quick);
    op_n = n;
    op_flag = quick;
    host_call(OP_FINISH);
  endtask

  task automatic run_command(int n, bit quick = 1'b0);
    op_n = n;
    op_flag = quick;
    host_call(OP_RUN);
  endtask

  task automatic check_identity();
    host_call(OP_IDENTITY);
  endtask

  task automatic check_reset_values(string what, logic [31:0] status, logic [31:0] status_mask);
    op_what = what;
    op_data = status;
    op_mask = status_mask;
    host_call(OP_RESET_VALUES);
  endtask

  task automatic load_case(string name);
    op_what = name;
    host_call(OP_LOAD);
  endtask

  task automatic run_case(string name);
    load_case(name);
    for (int n = 0; n < cmd_count; n++) run_command(n);
  endtask

  // tests
  task automatic set_pace(bit random_pace);
    w_pace = random_pace ? PACE_RANDOM : PACE_FULL;
    s_pace = random_pace ? PACE_RANDOM : PACE_FULL;
    m_pace = random_pace ? PACE_RANDOM : PACE_FULL;
    junk_data = random_pace;
  endtask

  task automatic test_workload();
    int best_gram = -1, best_apply = -1, worst_factor = -1;
    real nominal;
    set_pace(1'b0);
    check_identity();
    run_case("workload");
    for (int n = 0; n < cmd_count; n++) begin
      if (fig_gram_interval[n] >= 0 && !cmd_ctrl[n][3] && cmd_gram_beats[n] == 4 * cmd_gram_rows[n] &&
          (best_gram < 0 || cmd_gram_rows[n] > cmd_gram_rows[best_gram]))
        best_gram = n;
      if (fig_apply_interval[n] >= 0 && cmd_apply_beats[n] == 4 * cmd_apply_rows[n] &&
          (best_apply < 0 || cmd_apply_rows[n] > cmd_apply_rows[best_apply]))
        best_apply = n;
      if (fig_factor[n] > worst_factor) worst_factor = fig_factor[n];
    end
    if (best_gram < 0 || best_apply < 0 || worst_factor < 0) begin
      fail("workload: no clean Gram pass, apply pass or full command to measure");
      return;
    end
    nominal = 8.0 / config_value[7:4];
    $display("FIGURE gram_row_cycles %0.3f", fig_gram_interval[best_gram]);
    $display("FIGURE apply_row_cycles %0.3f", fig_apply_interval[best_apply]);
    // measured only, held to no bar
    $display("workload: Q rows on m_axis_ of the same pass at %0.4f cycles a row, longest interval %0d cycles",
             fig_q_interval[best_apply], fig_q_longest[best_apply]);
    $display("FIGURE factor_cycles %0d", worst_factor);
    $display("FIGURE lanes %0d", config_value[7:4]);
    if (fig_gram_interval[best_gram] > nominal)
      fail($sformatf("Gram pass of %0d rows took %0.3f cycles a row, above %0.1f", cmd_gram_rows[best_gram],
                     fig_gram_interval[best_gram], nominal));
    if (fig_apply_interval[best_apply] > nominal)
      fail($sformatf("apply pass of %0d rows took %0.3f cycles a row, above %0.1f", cmd_apply_rows[best_apply],
                     fig_apply_interval[best_apply], nominal));
    if (worst_factor > FACTOR_LIMIT)
      fail($sformatf("factor step took %0d cycles, above %0d", worst_factor, FACTOR_LIMIT));
  endtask

  task automatic test_paced_case(string name, bit random_pace);
    set_pace(random_pace);
    run_case(name);
  endtask

  function automatic logic [31:0] float_bits(logic sign, int exponent, logic [22:0] fraction);
    return {sign, 8'(exponent + 127), fraction};
  endfunction

  // n * 2^exponent, exact for |n| below 2^24
  function automatic logic [31:0] dyadic(int n, int exponent);
    int magnitude = n < 0 ? -n : n;
    int top = 0;
    if (n == 0) return 32'h0;
    for (int b = 0; b < 24; b++) if (magnitude >> b != 0) top = b;
    return {n < 0, 8'(exponent + top + 127), 23'((magnitude << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  // Four rows with CLEAR. Rows 0 and 1 carry v_first and rows 2 and 3
  // v_second, and every W element is w, so both parity sums of element i in
  // every tile are fma(v_second[i], w, v_first[i] * w) and G[i][k] is twice
  // that for every k.
  task automatic own_gram(logic [31:0] v_first[8], logic [31:0] v_second[8], logic [31:0] w,
                          logic [31:0] g_column[8], string what);
    logic [31:0] status;
    int words[$];
    int deadline;
    int shown = 0;

    write_expect(ADDR_GRAM, 32'd4, 1'b0, what);
    write_expect(ADDR_APPLY, 32'd0, 1'b0, what);
    clear_command_stats();
    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 4; b++) begin
        if (r < 2) s_queue.push_back({2'd0, 1'b0, v_first[2 * b + 1], v_first[2 * b]});
        else s_queue.push_back({2'd0, r == 3 && b == 3, v_second[2 * b + 1], v_second[2 * b]});
        w_queue.push_back({w, w});
      end
    cmd_s_total = 16;
    tb_idle = 1'b0;
    write_expect(ADDR_CTRL, CTRL_GRAM | CTRL_CLEAR, 1'b0, what);
    deadline = cycle + 5000;
    do begin
      htick(4);
      read_reg(ADDR_STATUS, status, what);
    end while (status[0] && cycle < deadline);
    if (status[0]) fail($sformatf("%s: BUSY still set", what));
    if (inputs_pending()) fail($sformatf("%s: ended with %s", what, pending_text()));
    htick(6);
    read_expect(ADDR_STATUS, 32'h0, 32'h7, what);
    tb_idle = 1'b1;
    cmd_s_total = -1;

    for (int k = 0; k < 64; k++) words.push_back(k);
    window_read(words);
    for (int k = 0; k < 64; k++)
      if (win_err[k] || win_data[k] !== g_column[k / 8]) begin
        shown++;
        if (shown <= 4)
          fail($sformatf("%s: G[%0d][%0d] read 0x%08h, expected 0x%08h", what, k / 8, k % 8, win_data[k],
                         g_column[k / 8]));
      end
    if (shown > 4) fail($sformatf("%s: %0d wrong words of G in all", what, shown));
  endtask

  // results that the case data reach only by chance, in every tile and lane
  task automatic own_arithmetic();
    logic [31:0] v_first[8], v_second[8], g_column[8];

    // a - round(a * b) leaves one bit at a depth of 1 to 22 bits in the
    // alignment window, where a = 1 + 2^(i-23) and b = 1 + 2^(shift-23)
    for (int shift = 0; shift <= 14; shift += 7) begin
      for (int i = 0; i < 8; i++) begin
        v_first[i] = float_bits(1'b1, 0, 23'(1 << i));
        v_second[i] = float_bits(1'b0, 0, 23'(1 << i));
        g_column[i] = float_bits(1'b0, i + shift - 45, 23'd0);
      end
      own_gram(v_first, v_second, float_bits(1'b0, 0, 23'(1 << shift)),
               g_column, $sformatf("residual sweep, shift %0d", shift));
    end

    // exact cancellation, results near 2^-126 on both sides, and a rounded
    // first product whose residual is three units of its last place
    v_first[0] = float_bits(1'b1, 0, 23'h40_0000);
    v_second[0] = float_bits(1'b0, 0, 23'h40_0000);
    g_column[0] = 32'h0;
    v_first[1] = float_bits(1'b1, -119, 23'd0);
    v_second[1] = 32'h0;
    g_column[1] = float_bits(1'b1, -118, 23'h20_0000);
    v_first[2] = float_bits(1'b1, -125, 23'd0);
    v_second[2] = float_bits(1'b0, -125, 23'h20_0000);
    g_column[2] = 32'h0;
    v_first[3] = float_bits(1'b1, -126, 23'd0);
    v_second[3] = 32'h0;
    g_column[3] = float_bits(1'b1, -125, 23'h20_0000);
    v_first[4] = float_bits(1'b1, -117, 23'd0);
    v_second[4] = float_bits(1'b0, -118, 23'h40_0000);
    g_column[4] = float_bits(1'b1, -118, 23'h20_0000);
    v_first[5] = float_bits(1'b0, -117, 23'd0);
    v_second[5] = float_bits(1'b1, -118, 23'h40_0000);
    g_column[5] = float_bits(1'b0, -118, 23'h20_0000);
    v_first[6] = float_bits(1'b1, 100, 23'h40_0000);
    v_second[6] = float_bits(1'b0, 100, 23'h40_0000);
    g_column[6] = 32'h0;
    v_first[7] = float_bits(1'b1, 0, 23'h7F_FFFF);
    v_second[7] = float_bits(1'b0, 0, 23'h7F_FFFF);
    g_column[7] = float_bits(1'b0, -23, 23'h40_0000);
    own_gram(v_first, v_second, float_bits(1'b0, 0, 23'h20_0000), g_column, "cancellation and tiny results");

    // products that round up to 2^-126, round to 2^-127 and flush, or land
    // just above 2^-126
    for (int i = 0; i < 8; i++) begin
      v_first[i] = 32'h0;
      v_second[i] = 32'h0;
      g_column[i] = 32'h0;
    end
    v_first[0] = float_bits(1'b1, -64, 23'h7F_FFFE);
    g_column[0] = float_bits(1'b1, -125, 23'd0);
    v_first[1] = float_bits(1'b1, -65, 23'h7F_FFFE);
    v_first[2] = float_bits(1'b1, -63, 23'd0);
    g_column[2] = float_bits(1'b1, -125, 23'd1);
    v_first[3] = float_bits(1'b1, -64, 23'd0);
    own_gram(v_first, v_second, float_bits(1'b0, -63, 23'd1), g_column, "products at 2^-126");
  endtask

  // Test mode. While test_mode is high every clock gate is open, so every
  // gated register loads in every cycle: a register file entry that no lane
  // writes takes lane 0's result (rtl/bgo_regfile.sv), and the lanes' held B
  // operands, the feed's row registers and the staging skids reload too. A
  // Gram pass then no longer computes the Gram matrix (with test_mode held
  // high, +test_mode=1, the sums are wrong and a command with an apply pass
  // does not end: runs/mutants.rst), but
  // the eight tiles still do the same as each other: when every W row holds
  // one value in all eight columns, every tile gets the same operands, and
  // tile_id, which alone tells the tiles apart, plays no part in a Gram pass.
  // So G keeps eight equal columns when test_mode is raised in the middle of
  // the pass, and a tile with a clock gate whose test enable is lost (whose
  // flops a scan capture would find holding) gives a column of its own. A
  // functional pass of the same rows goes first, so the staging macros hold
  // only such rows at the words that the pass writes, where the reloaded read
  // registers look.
  localparam int TM_ROWS = 8;

  int tm_v[TM_ROWS][8];
  int tm_w;

  task automatic uniform_gram(int offset, int length, bit exact, string what);
    logic [31:0] status;
    logic [31:0] g_expected[64];
    int words[$];
    int deadline;
    int shown = 0;

    for (int i = 0; i < 8; i++) begin
      int sum = 0;
      for (int r = 0; r < TM_ROWS; r++) sum += tm_v[r][i] * tm_w;
      for (int k = 0; k < 8; k++) g_expected[8 * i + k] = dyadic(sum, 0);
    end

    write_expect(ADDR_GRAM, TM_ROWS, 1'b0, what);
    write_expect(ADDR_APPLY, 32'd0, 1'b0, what);
    clear_command_stats();
    for (int r = 0; r < TM_ROWS; r++)
      for (int b = 0; b < 4; b++) begin
        s_queue.push_back({2'd0, r == TM_ROWS - 1 && b == 3, dyadic(tm_v[r][2 * b + 1], 0), dyadic(tm_v[r][2 * b], 0)});
        w_queue.push_back({dyadic(tm_w, 0), dyadic(tm_w, 0)});
      end
    cmd_s_total = 4 * TM_ROWS;
    tb_idle = 1'b0;
    if (length > 0) begin
      tm_offset = offset;
      tm_length = length;
      tm_anchor_beats = 4 * TM_ROWS;
    end
    write_expect(ADDR_CTRL, CTRL_GRAM | CTRL_CLEAR, 1'b0, what);
    deadline = cycle + 5000;
    do begin
      htick(4);
      read_reg(ADDR_STATUS, status, what);
    end while (status[0] && cycle < deadline);
    if (status[0]) fail($sformatf("%s: BUSY still set", what));
    if (inputs_pending()) fail($sformatf("%s: ended with %s", what, pending_text()));
    if (length > 0 && (tm_anchor_beats != 0 || cycle < tm_to))
      fail($sformatf("%s: test_mode window not over when BUSY cleared", what));
    tm_anchor_beats = 0;
    htick(6);
    read_expect(ADDR_STATUS, 32'h0, 32'h7, what);
    tb_idle = 1'b1;
    cmd_s_total = -1;

    for (int k = 0; k < 64; k++) words.push_back(k);
    window_read(words);
    for (int k = 0; k < 64; k++)
      if (win_err[k] || (exact ? win_data[k] !== g_expected[k] : win_data[k] !== win_data[k - k % 8])) begin
        shown++;
        if (shown <= 4)
          fail($sformatf("%s: G[%0d][%0d] read 0x%08h, expected 0x%08h", what, k / 8, k % 8, win_data[k],
                         exact ? g_expected[k] : win_data[k - k % 8]));
      end
    if (shown > 4) fail($sformatf("%s: %0d wrong words of G in all", what, shown));
  endtask

  task automatic own_test_mode();
    int offsets[$] = '{19, 20, 21};
    set_pace(1'b0);
    tm_w = pick(rng_test, 2, 7);
    for (int r = 0; r < TM_ROWS; r++)
      for (int i = 0; i < 8; i++) tm_v[r][i] = pick(rng_test, -9, 9);
    uniform_gram(0, 0, 1'b1, "uniform Gram pass, functional");
    // A pulse 19 to 21 cycles after the last W beat falls between the last
    // write of an element 0 partial sum of lane 1 (entry 8) and the sum op that
    // reads it, where a lost test enable of entry 8 shows (mutant survivor 1 of
    // runs/mutants.rst; a sweep of offsets -60 to 40 found it at 19 to 21 only)
    foreach (offsets[k])
      uniform_gram(offsets[k], 1, 1'b0,
                   $sformatf("uniform Gram pass, test_mode high 1 cycle %0d cycles after the last W beat", offsets[k]));
  endtask

  task automatic test_backpressure();
    int id;
    int n_hold = -1;
    check_identity();
    load_case("backpressure");
    for (int n = 0; n < cmd_count; n++)
      if (n_hold < 0 && cmd_accept[n] && q_expected(n) && cmd_apply_rows[n] > Q_PLACES &&
          cmd_apply_beats[n] == 4 * cmd_apply_rows[n])
        n_hold = n;
    if (n_hold < 0) fail("backpressure: no apply pass of more than 128 rows in the case");

    for (int n = 0; n < cmd_count; n++) begin
      int quiet = 0;
      int taken = -1;
      int limit;
      if (n != n_hold) begin
        set_pace(1'b1);
        run_command(n);
        continue;
      end

      // m_axis_tready held low until the engine stops taking rows
      set_pace(1'b0);
      m_pace = PACE_HOLD;
      start_command(n, 1'b1, 0.0, id);
      if (rq_resp[id]) begin
        fail($sformatf("%s: CTRL write refused", cmd_label(n)));
        abandon_command();
        continue;
      end
      limit = cycle + 20000 + 16 * cmd_apply_beats[n];
      while (quiet < 300 && cycle < limit) begin
        tick();
        if (st_s_beats[1] == 0 || st_s_beats[1] != taken) quiet = 0;
        else if (s_axis_tvalid && !s_axis_tready) quiet++;
        taken = st_s_beats[1];
      end
      if (quiet < 300)
        fail($sformatf("%s: the engine never stopped taking W rows with m_axis_tready low (%0d beats taken)",
                       cmd_label(n), st_s_beats[1]));
      else if (st_s_beats[1] > 4 * Q_PLACES)
        fail($sformatf("%s: %0d W beats taken with no Q beat out, more than %0d rows", cmd_label(n),
                       st_s_beats[1], Q_PLACES));
      if (!m_axis_tvalid) fail($sformatf("%s: no Q beat offered while stopped", cmd_label(n)));
      $display("%s: stopped after %0d W beats with m_axis_tready low", cmd_label(n), st_s_beats[1]);

      // then held high, so the buffered rows leave at the stream rate
      m_pace = PACE_FULL;
      q_rate_rows = 0;
      q_rate_first = -1;
      while (q_rate_rows < Q_RATE_ROWS && qp_rows.size() > 0 && cycle < limit) tick();
      if (q_rate_rows < Q_RATE_ROWS) begin
        fail($sformatf("%s: only %0d Q rows out with m_axis_tready held high", cmd_label(n), q_rate_rows));
      end else begin
        real interval = real'(q_rate_last - q_rate_first) / (q_rate_rows - 1);
        $display("%s: %0d Q rows at %0.3f cycles a row after the release", cmd_label(n), q_rate_rows, interval);
        if (interval > 8.0 / config_value[7:4])
          fail($sformatf("%s: Q rows left at %0.3f cycles a row with m_axis_tready held high, above %0.1f",
                         cmd_label(n), interval, 8.0 / config_value[7:4]));
      end
      q_rate_rows = -1;

      // then released in bursts
      m_burst_left = 0;
      m_burst_on = 1'b0;
      m_pace = PACE_BURST;
      finish_command(n, 1'b0);
    end
  endtask

  task automatic test_window();
    logic [11:0] unmapped[7] = '{12'h018, 12'h01C, 12'h100, 12'h3FC, 12'h810, 12'hC14, 12'hFFC};
    int ids[$];
    int words[$];
    logic [31:0] values[$];
    int own_rows = 2;
    logic [31:0] g_expected[64];
    logic [31:0] status;
    int deadline;

    set_pace(1'b1);

    // identity and reset values
    check_reset_values("after reset", 32'h0, 32'hF);

    // read-only registers
    write_expect(ADDR_ID, 32'hFFFF_FFFF, 1'b1, "write to ID");
    write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, 1'b1, "write to CONFIG");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    read_expect(ADDR_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG after writes");
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after writes");

    // row registers keep bits 15:0
    write_expect(ADDR_GRAM, 32'hABCD_1234, 1'b0, "GRAM_ROWS");
    write_expect(ADDR_APPLY, 32'h5678_FEDC, 1'b0, "APPLY_ROWS");
    read_expect(ADDR_GRAM, 32'h0000_1234, 32'hFFFF_FFFF, "GRAM_ROWS read back");
    read_expect(ADDR_APPLY, 32'h0000_FEDC, 32'hFFFF_FFFF, "APPLY_ROWS read back");

    // write then read of one register, back to back
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_GRAM, 1'b1, 3'd2, 32'h0000_0421));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_GRAM, 1'b0, 3'd2, 32'h0));
    ahb_wait(ids[0]);
    ahb_wait(ids[1]);
    if (rq_resp[ids[0]] || rq_resp[ids[1]] || rq_rdata[ids[1]] !== 32'h0000_0421)
      fail($sformatf("back-to-back write and read of GRAM_ROWS: responses %0d/%0d, read 0x%08h",
                     rq_resp[ids[0]], rq_resp[ids[1]], rq_rdata[ids[1]]));

    // addresses outside the map
    foreach (unmapped[k]) begin
      read_error_expect(unmapped[k], "unmapped address");
      write_expect(unmapped[k], 32'h0000_7777, 1'b1, "unmapped address");
    end
    read_expect(ADDR_GRAM, 32'h0000_0421, 32'hFFFF_FFFF, "GRAM_ROWS after unmapped writes");
    read_expect(ADDR_APPLY, 32'h0000_FEDC, 32'hFFFF_FFFF, "APPLY_ROWS after unmapped writes");

    // sizes other than a word, and unaligned addresses
    write_expect(ADDR_GRAM, 32'h0000_0055, 1'b1, "byte write", 3'd0);
    write_expect(ADDR_GRAM, 32'h0000_0066, 1'b1, "halfword write", 3'd1);
    write_expect(ADDR_GRAM, 32'h0000_0077, 1'b1, "doubleword write", 3'd3);
    write_expect(ADDR_GRAM + 12'd2, 32'h0000_0088, 1'b1, "unaligned write");
    read_error_expect(ADDR_GRAM, "byte read", 3'd0);
    read_error_expect(ADDR_APPLY, "halfword read", 3'd1);
    read_error_expect(ADDR_ID + 12'd1, "unaligned read");
    read_expect(ADDR_GRAM, 32'h0000_0421, 32'hFFFF_FFFF, "GRAM_ROWS after refused sizes");

    // IDLE, BUSY and unselected transfers take no wait state and do nothing
    ids.delete();
    ids.push_back(ahb_push(HTRANS_IDLE, 1'b1, ADDR_CTRL, 1'b1, 3'd2, CTRL_GRAM | CTRL_CLEAR));
    ids.push_back(ahb_push(HTRANS_BUSY, 1'b1, ADDR_GRAM, 1'b1, 3'd2, 32'h0000_0999));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_GRAM, 1'b1, 3'd2, 32'h0000_0AAA));
    ids.push_back(ahb_push(HTRANS_BUSY, 1'b1, ADDR_WINDOW, 1'b1, 3'd2, 32'h0000_0BBB));
    ids.push_back(ahb_push(HTRANS_IDLE, 1'b1, ADDR_STATUS, 1'b0, 3'd2, 32'h0));
    ids.push_back(ahb_push(HTRANS_NONSEQ, 1'b0, ADDR_CTRL, 1'b1, 3'd2, CTRL_GRAM | CTRL_CLEAR));
    foreach (ids[k]) begin
      ahb_wait(ids[k]);
      if (rq_resp[ids[k]]) fail($sformatf("IDLE, BUSY or unselected transfer %0d got ERROR", k));
      if (rq_t_done[ids[k]] - rq_t_addr[ids[k]] > hclk_period + 0.001)
        fail($sformatf("IDLE, BUSY or unselected transfer %0d had wait states", k));
    end
    read_expect(ADDR_GRAM, 32'h0000_0421, 32'hFFFF_FFFF, "GRAM_ROWS after IDLE and BUSY transfers");
    htick(6);
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after IDLE and unselected transfers to CTRL");

    // commands refused while idle
    write_expect(ADDR_CTRL, 32'h0, 1'b1, "CTRL with no step");
    write_expect(ADDR_CTRL, CTRL_CLEAR, 1'b1, "CTRL with CLEAR alone");
    write_expect(ADDR_CTRL, CTRL_SELF | CTRL_FACTOR, 1'b1, "CTRL with SELF but no GRAM");
    write_expect(ADDR_CTRL, CTRL_CLEAR | CTRL_FACTOR, 1'b1, "CTRL with CLEAR but no GRAM");
    write_expect(ADDR_CTRL, CTRL_APPLY, 1'b1, "CTRL with APPLY while X_VALID is clear");
    htick(6);
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after refused commands");

    // a window write changes only its 32 bits
    words = '{192, 193, 250, 251};
    values = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444};
    window_write(words, values, "window");
    window_write_one(192, 32'h5555_5555, "window");
    window_write_one(251, 32'h6666_6666, "window");
    window_read(words);
    if (win_err[192] || win_data[192] !== 32'h5555_5555 || win_err[193] || win_data[193] !== 32'h2222_2222 ||
        win_err[250] || win_data[250] !== 32'h3333_3333 || win_err[251] || win_data[251] !== 32'h6666_6666)
      fail($sformatf("window halves read %08h %08h %08h %08h, expected 55555555 22222222 33333333 66666666",
                     win_data[192], win_data[193], win_data[250], win_data[251]));
    write_expect(ADDR_WINDOW + 12'd4 * 12'd193, 32'h7777_7777, 1'b1, "window halfword write", 3'd1);
    window_read(words);
    if (win_data[192] !== 32'h5555_5555 || win_data[193] !== 32'h2222_2222)
      fail("window changed by a refused halfword write");

    // a small Gram pass, exact in binary32, held busy by the bench
    write_expect(ADDR_GRAM, own_rows, 1'b0, "GRAM_ROWS");
    write_expect(ADDR_APPLY, 32'h0, 1'b0, "APPLY_ROWS");
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < 8; k++) begin
        int sum = 0;
        for (int r = 0; r < own_rows; r++) sum += (i + 1 + r) * (k + 2 * r + 1);
        g_expected[8 * i + k] = float_of(sum);
      end
    clear_command_stats();
    src_hold = 1'b1;
    for (int r = 0; r < own_rows; r++)
      for (int b = 0; b < 4; b++) begin
        s_queue.push_back({2'd0, r == own_rows - 1 && b == 3, float_of(2 * b + 2 + r), float_of(2 * b + 1 + r)});
        w_queue.push_back({float_of(2 * b + 2 + 2 * r), float_of(2 * b + 1 + 2 * r)});
      end
    cmd_s_total = 4 * own_rows;
    tb_idle = 1'b0;
    write_expect(ADDR_CTRL, CTRL_GRAM | CTRL_CLEAR, 1'b0, "own Gram command");
    read_expect(ADDR_STATUS, 32'h1, 32'h1, "BUSY of a command waiting for rows");
    write_expect(ADDR_CTRL, CTRL_GRAM | CTRL_FACTOR | CTRL_CLEAR, 1'b1, "CTRL write while busy");
    write_expect(ADDR_CTRL, CTRL_GRAM, 1'b1, "CTRL write while busy");
    read_error_expect(ADDR_WINDOW + 12'd4 * 12'd192, "window read while busy");
    write_expect(ADDR_WINDOW + 12'd4 * 12'd192, 32'h9999_9999, 1'b1, "window write while busy");
    write_expect(ADDR_GRAM, 32'd5, 1'b0, "GRAM_ROWS write while busy");
    read_expect(ADDR_STATUS, 32'h1, 32'h1, "BUSY after refused writes");
    src_hold = 1'b0;
    deadline = cycle + 5000;
    do begin
      htick(4);
      read_reg(ADDR_STATUS, status, "own Gram command");
    end while (status[0] && cycle < deadline);
    if (status[0]) fail("own Gram command did not end");
    if (inputs_pending()) fail($sformatf("own Gram command ended with %s", pending_text()));
    htick(6);
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after own Gram command");
    tb_idle = 1'b1;
    cmd_s_total = -1;
    words.delete();
    for (int k = 0; k < 64; k++) words.push_back(k);
    window_read(words);
    for (int k = 0; k < 64; k++)
      if (win_err[k] || win_data[k] !== g_expected[k])
        fail($sformatf("own Gram command: G[%0d][%0d] read 0x%08h, expected 0x%08h", k / 8, k % 8, win_data[k],
                       g_expected[k]));
    window_read_one(192);
    if (win_data[192] !== 32'h5555_5555) fail("window word changed by a write refused while busy");
    read_expect(ADDR_GRAM, 32'd5, 32'hFFFF_FFFF, "GRAM_ROWS written while busy");

    if (error_responses == 0) fail("no ERROR response seen");

    // A Gram pass between a factor step and an apply pass alone must leave
    // the X in the tiles as it is. G is written back afterwards, so the case
    // goes on as the model expects.
    load_case("window");
    for (int n = 0; n < cmd_count; n++) begin
      run_command(n);
      if (n + 1 < cmd_count && cmd_accept[n] && cmd_ctrl[n][1] && cmd_accept[n + 1] &&
          (cmd_ctrl[n + 1] & 32'h7) == CTRL_APPLY && cmd_flags[n][0]) begin
        logic [31:0] v_first[8], v_second[8], g_column[8];
        for (int i = 0; i < 8; i++) begin
          v_first[i] = float_bits(1'b1, i - 3, 23'h40_0000);
          v_second[i] = float_bits(1'b0, i - 2, 23'h40_0000);
          g_column[i] = float_bits(1'b0, i - 2, 23'h40_0000);
        end
        own_gram(v_first, v_second, float_bits(1'b0, 0, 23'd0), g_column,
                 $sformatf("Gram pass before %s", cmd_label(n + 1)));
        words.delete();
        values.delete();
        for (int k = 0; k < 64; k++) begin
          words.push_back(k);
          values.push_back(case_exp[cmd_exp_at[n] + 1 + k]);
        end
        window_write(words, values, "G written back");
      end
    end

    // factor step alone on G = R^T R, where R = D U with D = diag(2^scale[j])
    // and U[i][c] = 2 above the diagonal, so X = inv(U) inv(D) with
    // inv(U)[i][c] = 2 (-1)^(c-i) above it. Every step is exact, and each
    // pivot is a power of two, so every reciprocal takes the divider's
    // power-of-two path.
    begin
      int scale[8];
      int lowest = -2;
      logic [31:0] g_words[64], r_words[64], x_words[64];
      for (int j = 0; j < 8; j++) scale[j] = (j * 5 + 1) % 6 - 2;
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 8; k++) begin
          int sum = 0;
          for (int m = 0; m <= (i < k ? i : k); m++)
            sum += (m == i ? 1 : 2) * (m == k ? 1 : 2) * (1 << (2 * (scale[m] - lowest)));
          g_words[8 * i + k] = dyadic(sum, 2 * lowest);
          r_words[8 * i + k] = dyadic(k < i ? 0 : (k == i ? 1 : 2), scale[i]);
          x_words[8 * i + k] = dyadic(k < i ? 0 : (k == i ? 1 : ((k - i) % 2 == 1 ? -2 : 2)), -scale[k]);
        end
      words.delete();
      values.delete();
      for (int k = 0; k < 64; k++) begin
        words.push_back(k);
        values.push_back(g_words[k]);
      end
      window_write(words, values, "power-of-two pivots");
      write_expect(ADDR_CTRL, CTRL_FACTOR, 1'b0, "factor step on power-of-two pivots");
      deadline = cycle + 5000;
      do begin
        htick(4);
        read_reg(ADDR_STATUS, status, "factor step on power-of-two pivots");
      end while (status[0] && cycle < deadline);
      if (status[0]) fail("factor step on power-of-two pivots: BUSY still set");
      htick(6);
      read_expect(ADDR_STATUS, 32'h8, 32'hF, "STATUS after power-of-two pivots");
      words.delete();
      for (int k = 64; k < 192; k++) words.push_back(k);
      window_read(words);
      for (int k = 0; k < 64; k++) begin
        if (win_err[64 + k] || win_data[64 + k] !== r_words[k])
          fail($sformatf("power-of-two pivots: R[%0d][%0d] read 0x%08h, expected 0x%08h", k / 8, k % 8,
                         win_data[64 + k], r_words[k]));
        if (win_err[128 + k] || win_data[128 + k] !== x_words[k])
          fail($sformatf("power-of-two pivots: X[%0d][%0d] read 0x%08h, expected 0x%08h", k / 8, k % 8,
                         win_data[128 + k], x_words[k]));
      end
    end
  endtask

  // A CTRL write in the first hclk cycle after the compute domain leaves
  // reset can still meet the hclk side's own synchronizer of rst_n. An ERROR
  // is therefore taken while the address phase lies within three hclk cycles
  // of rst_n rising. The write must then have had no effect, and it is
  // repeated.
  task automatic ctrl_after_reset(input int id, output bit accepted);
    logic [31:0] status;
    int again;
    accepted = 1'b1;
    if (!rq_resp[id]) return;
    accepted = 1'b0;
    if (rq_t_addr[id] > t_rise + 3 * hclk_period) begin
      fail($sformatf("CTRL write %0.3f ns after the compute domain left reset refused", rq_t_addr[id] - t_leave));
      return;
    end
    $display("note: CTRL write %0.3f ns after rst_n rose refused, repeated", rq_t_addr[id] - t_rise);
    read_reg(ADDR_STATUS, status, "STATUS after a refused CTRL write");
    if (status[0]) fail("refused CTRL write started a command");
    again = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 1'b1, 3'd2, rq_wdata[id]);
    ahb_wait(again);
    accepted = !rq_resp[again];
    if (!accepted) fail("repeated CTRL write after rst_n refused");
  endtask

  // rst_n during traffic, CTRL writes and window accesses
  task automatic wait_inputs(int limit);
    int deadline = cycle + limit;
    while (inputs_pending() && cycle < deadline) tick();
  endtask

  task automatic test_reset_compute();
    int full;
    int id, clean_id;
    int deadline;
    int factor_estimate = 100;
    bit accepted;

    set_pace(1'b1);
    load_case("reset");
    full = full_command();
    if (full < 0) fatal("reset: the case has no command with all three steps on clean packets");
    if (!cmd_accept[0] || !cmd_ctrl[0][0] || cmd_gram_rows[0] == 0)
      fatal("reset: the first command of the case has no Gram pass to start from");

    // a clean run first gives the factor time to aim at
    run_command(0);
    if (fig_factor[0] > 0) factor_estimate = fig_factor[0];

    // during a Gram pass
    start_command(full, 1'b1, 0.0, id);
    deadline = cycle + 20000;
    while (st_w_beats < 2 * cmd_gram_rows[full] && inputs_pending() && cycle < deadline) tick();
    pulse_rst(rst_min_cycles);
    wait_rst_done();
    tb_idle = 1'b1;
    htick(8);
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after rst_n in a Gram pass");
    read_expect(ADDR_GRAM, cmd_gram_reg[full] & 32'hFFFF, 32'hFFFF_FFFF, "GRAM_ROWS kept through rst_n");
    read_expect(ADDR_APPLY, cmd_apply_reg[full] & 32'hFFFF, 32'hFFFF_FFFF, "APPLY_ROWS kept through rst_n");
    write_expect(ADDR_CTRL, CTRL_APPLY, 1'b1, "APPLY without FACTOR after rst_n");

    // during the factor step, the apply packet held back
    set_pace(1'b0);
    start_command(full, 1'b0, 0.0, id);
    wait_inputs(20000);
    tick(pick(rng_test, 4, factor_estimate / 2 > 4 ? factor_estimate / 2 : 4));
    pulse_rst(rst_min_cycles);
    wait_rst_done();
    tb_idle = 1'b1;
    htick(8);
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after rst_n in the factor step");
    set_pace(1'b1);

    // during an apply pass, with Q rows already out and STATUS polled back
    // to back across the reset
    start_command(full, 1'b1, 0.0, id);
    deadline = cycle + 40000;
    while (q_beat < 8 && qp_rows.size() > 0 && cycle < deadline) tick();
    begin
      int polls[$];
      int in_reset_before = status_reads_in_reset;
      for (int k = 0; k < 24; k++) polls.push_back(ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_STATUS, 1'b0, 3'd2, 32'h0));
      while (rq_t_addr[polls[0]] < 0) htick();
      htick(pick(rng_test, 1, 3));
      align_rst_entry();
      pulse_rst(rst_min_cycles);
      ahb_wait(polls[polls.size() - 1]);
      if (!rq_resp[polls[0]] && rq_rdata[polls[0]][0] !== 1'b1)
        fail($sformatf("STATUS 0x%01h before rst_n in an apply pass, BUSY expected", rq_rdata[polls[0]][3:0]));
      if (status_reads_in_reset - in_reset_before < 4)
        fail("bench: fewer than four STATUS polls came 3 hclk cycles or more after the domain entered reset");
      $write("STATUS polled across rst_n in an apply pass, ns after entry:");
      foreach (polls[k]) $write(" %0.2f:%01h", rq_t_addr[polls[k]] - t_enter, rq_rdata[polls[k]][3:0]);
      $display("");
    end
    wait_rst_done();
    tb_idle = 1'b1;
    htick(8);
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after rst_n in an apply pass");

    // during a window read and a window write
    window_write_one(200, 32'hC0DE_0001, "window");
    for (int k = 0; k < 2; k++) begin
      id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'd800, k == 1, 3'd2, 32'hC0DE_0002);
      while (rq_t_addr[id] < 0) htick();
      htick(pick(rng_test, 0, 2));
      pulse_rst(rst_min_cycles);
      ahb_wait(id);
      wait_rst_done();
      check_reset_outcome(id, k == 1 ? "window write met by rst_n" : "window read met by rst_n");
      $display("window %s met by rst_n: %s %0.3f ns after rst_n fell", k == 1 ? "write" : "read ",
               resp_name(rq_resp[id]), rq_t_done[id] - t_fall);
      htick(4);
      window_read_one(200);
      if (win_err[200]) fail("window read after rst_n got ERROR");
      else if (win_data[200] !== 32'hC0DE_0001 && win_data[200] !== 32'hC0DE_0002)
        fail($sformatf("window word 200 read 0x%08h after a write met by rst_n", win_data[200]));
    end

    // accesses while the domain is held in reset
    pulse_rst(rst_min_cycles + 64);
    while (!dom_in_reset) tick();
    htick(4);
    write_expect(ADDR_CTRL, cmd_ctrl[full], 1'b1, "CTRL write while rst_n is asserted");
    read_error_expect(ADDR_WINDOW, "window read while rst_n is asserted");
    write_expect(ADDR_GRAM, 32'h0000_0007, 1'b0, "GRAM_ROWS write while rst_n is asserted");
    read_expect(ADDR_GRAM, 32'h0000_0007, 32'hFFFF_FFFF, "GRAM_ROWS while rst_n is asserted");
    read_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS while rst_n is asserted");
    if (!dom_in_reset) fail("bench: the accesses in reset outlasted the reset");
    wait_rst_done();

    // the first command again, its CTRL write in the first hclk cycle after
    // the domain leaves reset and its packets offered all through the reset
    if (cmd_flags[0][3]) preload_gram(0);
    write_expect(ADDR_GRAM, cmd_gram_reg[0], 1'b0, "GRAM_ROWS before reset");
    write_expect(ADDR_APPLY, cmd_apply_reg[0], 1'b0, "APPLY_ROWS before reset");
    pulse_rst(rst_min_cycles);
    while (!dom_in_reset) tick();
    clear_command_stats();
    queue_stimulus(0, 1'b1);
    expect_q(0);
    tb_idle = 1'b0;
    id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 1'b1, 3'd2, cmd_ctrl[0], pred_t_leave);
    ahb_wait(id);
    if (rq_t_addr[id] < t_leave || rq_t_addr[id] > t_leave + hclk_period)
      fail($sformatf("bench: CTRL address phase at %0.3f ns, not in the first hclk cycle after %0.3f ns",
                     rq_t_addr[id], t_leave));
    ctrl_after_reset(id, accepted);
    if (accepted) finish_command(0, 1'b0);
    else abandon_command();

    // the rest of the case, compared
    for (int n = 1; n < cmd_count; n++) run_command(n);

    // rst_n swept over the hclk cycles of a CTRL write crossing, each time
    // followed by the first command with its beats and its CTRL write in the
    // first cycle after the reset
    for (int step = 0; step < 10; step++) begin
      int offset = 2 * step + pick(rng_test, 0, 1);
      if (cmd_flags[0][3]) preload_gram(0);
      write_expect(ADDR_GRAM, cmd_gram_reg[0], 1'b0, "sweep GRAM_ROWS");
      write_expect(ADDR_APPLY, cmd_apply_reg[0], 1'b0, "sweep APPLY_ROWS");
      tb_idle = 1'b0;
      id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 1'b1, 3'd2, cmd_ctrl[0]);
      while (rq_t_addr[id] < 0) tick();
      tick(offset);
      pulse_rst(rst_min_cycles);
      while (!dom_in_reset) tick();
      ahb_wait(id);

      clear_command_stats();
      src_hold = dom_in_reset;
      src_release_on_leave = dom_in_reset;
      queue_stimulus(0, 1'b1);
      expect_q(0);
      clean_id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 1'b1, 3'd2, cmd_ctrl[0], pred_t_leave);
      check_reset_outcome(id, $sformatf("CTRL write met by rst_n %0d clk cycles after its address phase", offset));
      $display("sweep: rst_n %0d clk cycles after the CTRL address phase, %s %0.3f ns after rst_n fell", offset,
               resp_name(rq_resp[id]), rq_t_done[id] - t_fall);
      ahb_wait(clean_id);
      ctrl_after_reset(clean_id, accepted);
      if (accepted) begin
        finish_command(0, 1'b1);
      end else begin
        abandon_command();
        src_hold = 1'b0;
      end
    end
  endtask

  // hresetn during a command and during window accesses
  task automatic test_reset_fabric();
    int id, write_id, read_id;
    int deadline;
    set_pace(1'b1);
    load_case("reset");
    if (!cmd_accept[0] || !cmd_ctrl[0][0] || cmd_gram_rows[0] == 0)
      fatal("reset: the first command of the case has no Gram pass to start from");

    // during the first command, which still completes on the streams
    start_command(0, 1'b1, 0.0, id);
    if (rq_resp[id]) fail($sformatf("%s: CTRL write refused", cmd_label(0)));
    deadline = cycle + 20000;
    while (st_w_beats < 2 * cmd_gram_rows[0] && inputs_pending() && cycle < deadline) tick();
    if (!inputs_pending()) fail("bench: the first command had no traffic left for hresetn to meet");
    pulse_hrst(HRST_CYCLES);
    wait_hrst_done();
    check_reset_values("after hresetn in a command", 32'h0, 32'h0);
    finish_command(0, 1'b0);
    check_reset_values("after the command", last_status & 32'hE, 32'hF);

    // during a window read, then a write and a read in the first cycle after release
    id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'd64 * 12'd4, 1'b0, 3'd2, 32'h0);
    while (rq_t_addr[id] < 0) htick();
    htick(pick(rng_test, 0, 2));
    pulse_hrst(HRST_CYCLES);
    write_id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_APPLY, 1'b1, 3'd2, 32'hFACE_5A3C);
    read_id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_APPLY, 1'b0, 3'd2, 32'h0);
    ahb_wait(id);
    ahb_wait(write_id);
    ahb_wait(read_id);
    if (!rq_aborted[id] && cmd_ctrl[0][1] && (rq_resp[id] || rq_rdata[id] !== case_exp[cmd_exp_at[0] + 65]))
      fail("window read completed across hresetn with a wrong result");
    if (rq_t_addr[write_id] != t_hfirst_edge)
      fail($sformatf("bench: write address phase at %0.3f ns, first edge after hresetn at %0.3f ns",
                     rq_t_addr[write_id], t_hfirst_edge));
    if (rq_resp[write_id] || rq_resp[read_id] || rq_rdata[read_id] !== 32'h0000_5A3C)
      fail($sformatf("first cycle after hresetn: write %s, read %s 0x%08h, expected 0x00005a3c",
                     resp_name(rq_resp[write_id]), resp_name(rq_resp[read_id]), rq_rdata[read_id]));

    // during a window write, then a window write and read in the first cycle
    window_write_one(210, 32'hBEEF_0001, "window");
    id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'd210 * 12'd4, 1'b1, 3'd2, 32'hBEEF_0002);
    while (rq_t_addr[id] < 0) htick();
    htick(pick(rng_test, 0, 2));
    pulse_hrst(HRST_CYCLES);
    write_id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'd211 * 12'd4, 1'b1, 3'd2, 32'hBEEF_0003);
    read_id = ahb_push(HTRANS_NONSEQ, 1'b1, ADDR_WINDOW + 12'd211 * 12'd4, 1'b0, 3'd2, 32'h0);
    ahb_wait(id);
    ahb_wait(write_id);
    ahb_wait(read_id);
    if (rq_t_addr[write_id] != t_hfirst_edge)
      fail("bench: window write not in the first hclk cycle after hresetn");
    if (rq_resp[write_id] || rq_resp[read_id] || rq_rdata[read_id] !== 32'hBEEF_0003)
      fail($sformatf("window write and read in the first cycle after hresetn: %s/%s, read 0x%08h",
                     resp_name(rq_resp[write_id]), resp_name(rq_resp[read_id]), rq_rdata[read_id]));
    window_read_one(210);
    if (win_err[210] || (win_data[210] !== 32'hBEEF_0001 && win_data[210] !== 32'hBEEF_0002))
      fail($sformatf("window word 210 read 0x%08h after a write met by hresetn", win_data[210]));

    // register reset values, then the rest of the case
    write_expect(ADDR_GRAM, 32'h0000_0123, 1'b0, "GRAM_ROWS status_before hresetn");
    pulse_hrst(HRST_CYCLES);
    wait_hrst_done();
    htick(6);
    check_reset_values("after hresetn", last_status & 32'hE, 32'hF);
    for (int n = 1; n < cmd_count; n++) run_command(n);
  endtask

  // both resets together from a random start
  task automatic test_reset_both();
    set_pace(1'b1);
    load_case("reset");
    chaos = 1'b1;
    h_chaos = 1'b1;
    tick(pick(rng_test, 100, 600));
    rst_pulse_len = rst_min_cycles;
    rst_pulse_req = 1'b1;
    hrst_pulse_len = HRST_CYCLES;
    hrst_pulse_req = 1'b1;
    tick(2);
    wait_rst_done();
    wait_hrst_done();
    tb_idle = 1'b1;
    htick(6);
    check_reset_values("after both resets", 32'h0, 32'hF);
    for (int n = 0; n < cmd_count; n++) run_command(n);
  endtask

  // main

  initial begin : main
    real phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      int hold = 0;
      void'($value$plusargs("test_mode=%d", hold));
      tm_hold = hold != 0;
    end
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 0.1) clk_period = 1.25;
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    if (hclk_period <= 0.1) hclk_period = 2.5;
    clk_drive_delay = 0.2 * clk_period;
    clk_sample_delay = 0.76 * clk_period;
    rst_min_cycles = 16;
    while (rst_min_cycles * clk_period < HRST_CYCLES * hclk_period) rst_min_cycles++;

    rng_w = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    rng_s = 32'h2468_ACE1 ^ (32'(seed) * 32'h85EB_CA6B);
    rng_m = 32'h1357_9BDF ^ (32'(seed) * 32'hC2B2_AE35);
    rng_junk = 32'h0F1E_2D3C ^ (32'(seed) * 32'h27D4_EB2F);
    rng_test = 32'hBADC_0FFE ^ (32'(seed) * 32'h1656_67B1);
    if (rng_w == 0) rng_w = 1;
    if (rng_s == 0) rng_s = 1;
    if (rng_m == 0) rng_m = 1;
    if (rng_junk == 0) rng_junk = 1;
    if (rng_test == 0) rng_test = 1;

    phase = wrap(0.137 + hclk_period * wrap(seed * 0.618034, 1.0), hclk_period);
    while (phase_clashes(phase)) phase = wrap(phase + 0.083, hclk_period);
    hclk_phase = phase;
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns phase %0.3f ns", test_name, seed, clk_period, hclk_period,
             hclk_phase);

    // both resets from the start, except where the start is random
    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end else begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      rst_pulse_active = 1'b1;
      rst_pulse_left = rst_min_cycles + 4;
      t_fall = 0.0;
      hrst_pulse_active = 1'b1;
      hrst_pulse_left = HRST_CYCLES + 2;
    end
    started = 1'b1;

    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: %s still running after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    if (test_name != "reset_both") begin
      wait_rst_done();
      wait_hrst_done();
      htick(4);
    end

    case (test_name)
      "workload":      test_workload();
      "stalls":        test_paced_case("stalls", 1'b1);
      "self":          test_paced_case("self", 1'b1);
      "sizes":         test_paced_case("sizes", 1'b1);
      "special": begin
        test_paced_case("special", 1'b0);
        own_arithmetic();
        own_test_mode();
      end
      "tlast":         test_paced_case("tlast", 1'b1);
      "window":        test_window();
      "backpressure":  test_backpressure();
      "reset_compute": test_reset_compute();
      "reset_fabric":  test_reset_fabric();
      "reset_both":    test_reset_both();
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase

    tick(20);
    if (qp_rows.size() > 0) fail($sformatf("run ended with %s", pending_text()));
    finish_run();
  end

endmodule
