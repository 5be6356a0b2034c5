`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RST_CLK_CYCLES = 16;
  localparam int RST_HCLK_CYCLES = 8;
  localparam int WATCH_CYCLES = 600;
  localparam logic [31:0] ID_VALUE = 32'h4247_4F01;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic w_ready;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [4:0] scan_out;

  // the clocks are unrelated, so hclk starts at an odd offset
  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  bgo_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .w_valid(1'b0),
    .w_ready(w_ready),
    .w_data(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(64'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // Watch the control outputs once the compute domain is in reset (second clk edge). An X or Z is found by
  // reduction, because this Icarus gives $isunknown of a concatenation as 1 whatever its bits.
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int unknown = 0;
  int watched = 0;
  bit watching = 1'b1;

  always @(posedge clk) begin
    clk_cycles++;
    if (watching && clk_cycles > 3) begin
      watched++;
      if ((^{w_ready, s_axis_tready, m_axis_tvalid, m_axis_tlast}) === 1'bx) begin
        unknown++;
        if (unknown <= 5)
          $display("clk cycle %0d: w_ready %b s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", clk_cycles,
                   w_ready, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end
  end

  always @(posedge hclk) begin
    hclk_cycles++;
    if (watching && hclk_cycles > 1 && (^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      unknown++;
      if (unknown <= 5)
        $display("hclk cycle %0d: ahb_hreadyout %b ahb_hresp %b", hclk_cycles, ahb_hreadyout, ahb_hresp);
    end
  end

  // resets for their minimum lengths: rst_n for 16 clk and 8 hclk cycles, hresetn for 8 hclk cycles
  logic [31:0] id_read;
  logic id_error;

  initial begin
    repeat (RST_HCLK_CYCLES) @(posedge hclk);
    #0.5 hresetn = 1'b1;
    wait (clk_cycles >= RST_CLK_CYCLES);
    @(posedge clk);
    #0.1 rst_n = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);

    // single read of ID
    @(posedge hclk);
    #0.5;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'd2;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #0.5;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    id_read = ahb_hrdata;
    id_error = ahb_hresp;
    watching = 1'b0;

    if (unknown == 0 && id_read === ID_VALUE && id_error === 1'b0)
      $display("FOURSTATE PASS: %0d clk cycles without X or Z on the control outputs, ID 0x%08h", watched, id_read);
    else
      $display("FOURSTATE FAIL: %0d X or Z samples in %0d clk cycles, ID 0x%08h HRESP %b", unknown, watched,
               id_read, id_error);
    $finish;
  end

  initial begin
    #5000;
    $display("FOURSTATE FAIL: timed out, the ID read did not complete");
    $finish;
  end

endmodule
