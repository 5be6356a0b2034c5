module bgo_top (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // spmm port
  input  logic w_valid,
  output logic w_ready,
  input  logic [63:0] w_data,

  // fabric stream in
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tlast,

  // q stream out
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast,

  // AHB-Lite subordinate
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  // test
  input  logic scan_en,
  input  logic test_mode,
  // chain 4 is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0] scan_out
);

  localparam int LANES = bgo_pkg::LANES;
  localparam int TILES = bgo_pkg::TILES;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // compute reset
  logic reset;
  logic tile_rst_n;

  bgo_reset_sync u_reset_sync (
    .clk(clk),
    .test_mode(test_mode),
    .reset_n_async(rst_n),
    .reset_sync(reset)
  );

  always_ff @(posedge clk) begin
    tile_rst_n <= ~reset;
  end

  // crossing and registers on hclk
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

  bgo_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(test_enable),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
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
  logic [3:0] status;
  // used inside the crossing only
  /* verilator lint_off UNUSEDSIGNAL */
  logic fabric_reset;
  /* verilator lint_on UNUSEDSIGNAL */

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

  // control
  logic reduce_start;
  logic reduce_clear;
  logic reduce_done;
  logic factor_start;
  logic factor_done;
  logic factor_not_pd;
  logic fwin_valid;
  logic fwin_write;
  logic [7:0] fwin_addr;
  logic [31:0] fwin_wdata;
  logic fwin_done;
  logic [31:0] fwin_rdata;
  logic gram_start;
  logic apply_start;
  logic [15:0] pass_rows;
  logic pass_self;
  logic pass_apply;
  logic [17:0] fabric_beats;
  logic [17:0] spmm_beats;
  logic fabric_done;
  logic fabric_mismatch;
  logic gram_drained;
  logic apply_done;

  bgo_ctrl u_ctrl (
    .clk(clk),
    .reset(reset),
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
    .gram_start(gram_start),
    .apply_start(apply_start),
    .pass_rows(pass_rows),
    .pass_self(pass_self),
    .pass_apply(pass_apply),
    .fabric_beats(fabric_beats),
    .spmm_beats(spmm_beats),
    .fabric_done(fabric_done),
    .fabric_mismatch(fabric_mismatch),
    .gram_drained(gram_drained),
    .apply_done(apply_done)
  );

  // staging buffers
  logic pass_start;
  logic [7:0] rows_sent;

  assign pass_start = gram_start | apply_start;

  logic fabric_ready;
  logic fabric_forward_valid;
  logic [63:0] fabric_forward_data;
  logic fabric_room_idle;
  logic fabric_room_busy;
  logic fabric_read_en;
  logic [8:0] fabric_read_addr;
  logic [63:0] fabric_read_data;
  logic fabric_take;
  logic fabric_row_ready;
  logic spmm_ready;
  logic spmm_room_idle;
  logic spmm_room_busy;
  logic spmm_read_en;
  logic [8:0] spmm_read_addr;
  logic [63:0] spmm_read_data;
  logic spmm_take;
  logic spmm_row_ready;
  // the spmm stage has no framing and forwards nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic spmm_forward_valid;
  logic [63:0] spmm_forward_data;
  logic spmm_done;
  logic spmm_mismatch;
  /* verilator lint_on UNUSEDSIGNAL */

  logic fabric_mem0_ce;
  logic fabric_mem0_we;
  logic [7:0] fabric_mem0_addr;
  logic fabric_mem1_ce;
  logic fabric_mem1_we;
  logic [7:0] fabric_mem1_addr;
  logic [63:0] fabric_mem_wdata;
  logic [63:0] fabric_mem0_rdata;
  logic [63:0] fabric_mem1_rdata;
  logic spmm_mem0_ce;
  logic spmm_mem0_we;
  logic [7:0] spmm_mem0_addr;
  logic spmm_mem1_ce;
  logic spmm_mem1_we;
  logic [7:0] spmm_mem1_addr;
  logic [63:0] spmm_mem_wdata;
  logic [63:0] spmm_mem0_rdata;
  logic [63:0] spmm_mem1_rdata;

  bgo_stage u_stage_fabric (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_beats(fabric_beats),
    .pass_framed(1'b1),
    .pass_split(pass_apply),
    .rows_sent(rows_sent),
    .port_valid(s_axis_tvalid),
    .port_data(s_axis_tdata),
    .port_last(s_axis_tlast),
    .port_ready(fabric_ready),
    .forward_valid(fabric_forward_valid),
    .forward_data(fabric_forward_data),
    .forward_room_idle(spmm_room_idle),
    .forward_room_busy(spmm_room_busy),
    .in_forward_valid(1'b0),
    .in_forward_data(64'd0),
    .room_idle(fabric_room_idle),
    .room_busy(fabric_room_busy),
    .packet_done(fabric_done),
    .mismatch(fabric_mismatch),
    .read_en(fabric_read_en),
    .read_addr(fabric_read_addr),
    .read_data(fabric_read_data),
    .row_take(fabric_take),
    .row_ready(fabric_row_ready),
    .mem0_ce(fabric_mem0_ce),
    .mem0_we(fabric_mem0_we),
    .mem0_addr(fabric_mem0_addr),
    .mem1_ce(fabric_mem1_ce),
    .mem1_we(fabric_mem1_we),
    .mem1_addr(fabric_mem1_addr),
    .mem_wdata(fabric_mem_wdata),
    .mem0_rdata(fabric_mem0_rdata),
    .mem1_rdata(fabric_mem1_rdata)
  );

  bgo_stage u_stage_spmm (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_beats(spmm_beats),
    .pass_framed(1'b0),
    .pass_split(1'b0),
    .rows_sent(8'd0),
    .port_valid(w_valid),
    .port_data(w_data),
    .port_last(1'b0),
    .port_ready(spmm_ready),
    .forward_valid(spmm_forward_valid),
    .forward_data(spmm_forward_data),
    .forward_room_idle(fabric_room_idle),
    .forward_room_busy(fabric_room_busy),
    .in_forward_valid(fabric_forward_valid),
    .in_forward_data(fabric_forward_data),
    .room_idle(spmm_room_idle),
    .room_busy(spmm_room_busy),
    .packet_done(spmm_done),
    .mismatch(spmm_mismatch),
    .read_en(spmm_read_en),
    .read_addr(spmm_read_addr),
    .read_data(spmm_read_data),
    .row_take(spmm_take),
    .row_ready(spmm_row_ready),
    .mem0_ce(spmm_mem0_ce),
    .mem0_we(spmm_mem0_we),
    .mem0_addr(spmm_mem0_addr),
    .mem1_ce(spmm_mem1_ce),
    .mem1_we(spmm_mem1_we),
    .mem1_addr(spmm_mem1_addr),
    .mem_wdata(spmm_mem_wdata),
    .mem0_rdata(spmm_mem0_rdata),
    .mem1_rdata(spmm_mem1_rdata)
  );

  bgo_sram_256x64 u_mem_fabric_0 (
    .clk(clk),
    .ce(fabric_mem0_ce),
    .we(fabric_mem0_we),
    .addr(fabric_mem0_addr),
    .wdata(fabric_mem_wdata),
    .rdata(fabric_mem0_rdata)
  );

  bgo_sram_256x64 u_mem_fabric_1 (
    .clk(clk),
    .ce(fabric_mem1_ce),
    .we(fabric_mem1_we),
    .addr(fabric_mem1_addr),
    .wdata(fabric_mem_wdata),
    .rdata(fabric_mem1_rdata)
  );

  bgo_sram_256x64 u_mem_spmm_0 (
    .clk(clk),
    .ce(spmm_mem0_ce),
    .we(spmm_mem0_we),
    .addr(spmm_mem0_addr),
    .wdata(spmm_mem_wdata),
    .rdata(spmm_mem0_rdata)
  );

  bgo_sram_256x64 u_mem_spmm_1 (
    .clk(clk),
    .ce(spmm_mem1_ce),
    .we(spmm_mem1_we),
    .addr(spmm_mem1_addr),
    .wdata(spmm_mem_wdata),
    .rdata(spmm_mem1_rdata)
  );

  // feed
  logic xload_en;
  logic [2:0] xload_addr;
  logic [255:0] xload_data;
  logic [32*LANES-1:0] op_a;
  logic [10*LANES-1:0] op_ctl;
  logic [256*LANES-1:0] op_b;
  logic ld_en;
  logic [2:0] ld_addr;

  bgo_feed u_feed (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .gram_start(gram_start),
    .apply_start(apply_start),
    .pass_rows(pass_rows),
    .pass_self(pass_self),
    .gram_drained(gram_drained),
    .fabric_read_en(fabric_read_en),
    .fabric_read_addr(fabric_read_addr),
    .fabric_take(fabric_take),
    .fabric_row_ready(fabric_row_ready),
    .fabric_read_data(fabric_read_data),
    .spmm_read_en(spmm_read_en),
    .spmm_read_addr(spmm_read_addr),
    .spmm_take(spmm_take),
    .spmm_row_ready(spmm_row_ready),
    .spmm_read_data(spmm_read_data),
    .xload_en(xload_en),
    .xload_addr(xload_addr),
    .xload_data(xload_data),
    .op_a(op_a),
    .op_ctl(op_ctl),
    .op_b(op_b),
    .ld_en(ld_en),
    .ld_addr(ld_addr)
  );

  // tiles
  logic rd_en;
  logic [4:0] rd_addr;
  // every tile answers in the same cycle, so tile 0 stands for all
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0] tile_res_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0][31:0] tile_res_data;
  logic [TILES:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in[3:0];

  bgo_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd0),
    .op_a(op_a),
    .op_b(op_b[32*LANES*0 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[0]),
    .res_data(tile_res_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  bgo_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd1),
    .op_a(op_a),
    .op_b(op_b[32*LANES*1 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[1]),
    .res_data(tile_res_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  bgo_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd2),
    .op_a(op_a),
    .op_b(op_b[32*LANES*2 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[2]),
    .res_data(tile_res_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  bgo_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd3),
    .op_a(op_a),
    .op_b(op_b[32*LANES*3 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[3]),
    .res_data(tile_res_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  bgo_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd4),
    .op_a(op_a),
    .op_b(op_b[32*LANES*4 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[4]),
    .res_data(tile_res_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5])
  );

  bgo_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd5),
    .op_a(op_a),
    .op_b(op_b[32*LANES*5 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[5]),
    .res_data(tile_res_data[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6])
  );

  bgo_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd6),
    .op_a(op_a),
    .op_b(op_b[32*LANES*6 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[6]),
    .res_data(tile_res_data[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7])
  );

  bgo_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .tile_id(3'd7),
    .op_a(op_a),
    .op_b(op_b[32*LANES*7 +: 32*LANES]),
    .op_ctl(op_ctl),
    .ld_en(ld_en),
    .ld_addr(ld_addr),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .res_valid(tile_res_valid[7]),
    .res_data(tile_res_data[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8])
  );

  assign scan_out = {1'b0, scan_chain[TILES]};

  // results at the spine, held until the next result
  logic res_q_valid;
  logic [255:0] res_q_data;
  logic res_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_q_valid <= 1'b0;
    end else begin
      res_q_valid <= tile_res_valid[0];
    end
  end

  bgo_clock_gate u_res_gate (
    .clk(clk),
    .enable(tile_res_valid[0]),
    .test_enable(test_enable),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_q_data <= tile_res_data;
  end

  // factor unit and its memory
  logic mem_ce;
  logic mem_we;
  logic [6:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  bgo_factor u_factor (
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

  bgo_sram_128x64 u_mem_factor (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .rdata(mem_rdata)
  );

  // q buffer and stream
  logic q_tvalid;
  logic q_mem0_ce;
  logic q_mem0_we;
  logic [7:0] q_mem0_addr;
  logic q_mem1_ce;
  logic q_mem1_we;
  logic [7:0] q_mem1_addr;
  logic [63:0] q_mem_wdata;
  logic [63:0] q_mem0_rdata;
  logic [63:0] q_mem1_rdata;

  bgo_qout u_qout (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .apply_start(apply_start),
    .apply_rows(pass_rows),
    .apply_done(apply_done),
    .rows_sent(rows_sent),
    .res_valid(res_q_valid),
    .res_data(res_q_data),
    .mem0_ce(q_mem0_ce),
    .mem0_we(q_mem0_we),
    .mem0_addr(q_mem0_addr),
    .mem1_ce(q_mem1_ce),
    .mem1_we(q_mem1_we),
    .mem1_addr(q_mem1_addr),
    .mem_wdata(q_mem_wdata),
    .mem0_rdata(q_mem0_rdata),
    .mem1_rdata(q_mem1_rdata),
    .m_axis_tready(m_axis_tready),
    .m_axis_tvalid(q_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast)
  );

  bgo_sram_256x64 u_mem_q_0 (
    .clk(clk),
    .ce(q_mem0_ce),
    .we(q_mem0_we),
    .addr(q_mem0_addr),
    .wdata(q_mem_wdata),
    .rdata(q_mem0_rdata)
  );

  bgo_sram_256x64 u_mem_q_1 (
    .clk(clk),
    .ce(q_mem1_ce),
    .we(q_mem1_we),
    .addr(q_mem1_addr),
    .wdata(q_mem_wdata),
    .rdata(q_mem1_rdata)
  );

  // stream handshakes are gated by the reset after their registers, so no
  // transfer completes while the logic behind a port is in reset
  assign w_ready = spmm_ready & ~reset;
  assign s_axis_tready = fabric_ready & ~reset;
  assign m_axis_tvalid = q_tvalid & ~reset;

endmodule
