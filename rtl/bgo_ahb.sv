module bgo_ahb (
  input  logic hclk,
  input  logic hresetn,
  input  logic test_enable,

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

  // crossing
  output logic h_cmd_start,
  output logic [4:0] h_cmd_flags,
  output logic [15:0] h_cmd_gram_rows,
  output logic [15:0] h_cmd_apply_rows,
  input  logic h_cmd_done,
  input  logic h_cmd_ok,
  output logic h_win_start,
  output logic h_win_write,
  output logic [7:0] h_win_addr,
  output logic [31:0] h_win_wdata,
  input  logic h_win_done,
  input  logic h_win_ok,
  input  logic [31:0] h_win_rdata,
  input  logic [3:0] h_status,
  input  logic h_compute_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4247_4f01;
  localparam logic [3:0] CONFIG_TILES = 4'(bgo_pkg::TILES);
  localparam logic [3:0] CONFIG_LANES = 4'(bgo_pkg::LANES);

  // register words, haddr[11:2]
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_CTRL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_GRAM_ROWS = 10'h004;
  localparam logic [9:0] WORD_APPLY_ROWS = 10'h005;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // CTRL bits
  localparam int CTRL_GRAM = 0;
  localparam int CTRL_FACTOR = 1;
  localparam int CTRL_APPLY = 2;
  localparam int CTRL_SELF = 3;
  localparam int CTRL_CLEAR = 4;

  typedef enum logic [1:0] {
    STATE_READY,
    STATE_TAKE,
    STATE_WAIT,
    STATE_ERROR
  } state_t;

  state_t state;
  logic [15:0] gram_rows;
  logic [15:0] apply_rows;
  logic write_gram_rows;
  logic write_apply_rows;
  logic access_window;
  logic access_write;
  logic [7:0] access_word;

  // address phase decode
  logic active_transfer;
  logic take_address;
  logic [9:0] word;
  logic at_id;
  logic at_config;
  logic at_ctrl;
  logic at_status;
  logic at_gram_rows;
  logic at_apply_rows;
  logic at_window;
  logic mapped;
  logic read_only;
  logic refused;
  logic crossing;
  logic [31:0] read_value;

  assign active_transfer = (ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ);
  assign take_address = ahb_hsel & ahb_hready & active_transfer & (state == STATE_READY);
  assign word = ahb_haddr[11:2];
  assign at_id = word == WORD_ID;
  assign at_config = word == WORD_CONFIG;
  assign at_ctrl = word == WORD_CTRL;
  assign at_status = word == WORD_STATUS;
  assign at_gram_rows = word == WORD_GRAM_ROWS;
  assign at_apply_rows = word == WORD_APPLY_ROWS;
  assign at_window = ahb_haddr[11:10] == 2'b01;
  assign mapped = at_id | at_config | at_ctrl | at_status | at_gram_rows | at_apply_rows | at_window;
  assign read_only = at_id | at_config | at_status;
  assign refused = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00) | ~mapped | (ahb_hwrite & read_only);
  assign crossing = at_window | (at_ctrl & ahb_hwrite);

  // a write in its data phase is forwarded to a read of the same register
  always_comb begin
    read_value = '0;
    if (at_id) begin
      read_value = ID_VALUE;
    end else if (at_config) begin
      read_value = {24'd0, CONFIG_LANES, CONFIG_TILES};
    end else if (at_status) begin
      read_value = {28'd0, h_status & {4{~h_compute_reset}}};
    end else if (at_gram_rows) begin
      read_value = {16'd0, write_gram_rows ? ahb_hwdata[15:0] : gram_rows};
    end else if (at_apply_rows) begin
      read_value = {16'd0, write_apply_rows ? ahb_hwdata[15:0] : apply_rows};
    end
  end

  // data phase of a crossing access
  logic steps_refused;
  logic done;
  logic done_ok;

  assign steps_refused = ~(ahb_hwdata[CTRL_GRAM] | ahb_hwdata[CTRL_FACTOR] | ahb_hwdata[CTRL_APPLY])
                       | ((ahb_hwdata[CTRL_SELF] | ahb_hwdata[CTRL_CLEAR]) & ~ahb_hwdata[CTRL_GRAM]);
  assign done = access_window ? h_win_done : h_cmd_done;
  assign done_ok = (access_window ? h_win_ok : h_cmd_ok) & ~h_compute_reset;

  // bus state
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      state <= STATE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      write_gram_rows <= 1'b0;
      write_apply_rows <= 1'b0;
      h_cmd_start <= 1'b0;
      h_win_start <= 1'b0;
    end else begin
      ahb_hrdata <= '0;
      write_gram_rows <= 1'b0;
      write_apply_rows <= 1'b0;
      h_cmd_start <= 1'b0;
      h_win_start <= 1'b0;

      case (state)
        STATE_READY: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (take_address) begin
            if (refused) begin
              state <= STATE_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (crossing) begin
              state <= STATE_TAKE;
              ahb_hreadyout <= 1'b0;
            end else if (ahb_hwrite) begin
              write_gram_rows <= at_gram_rows;
              write_apply_rows <= at_apply_rows;
            end else begin
              ahb_hrdata <= read_value;
            end
          end
        end

        STATE_TAKE: begin
          if (h_compute_reset | (~access_window & steps_refused)) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= STATE_WAIT;
            h_cmd_start <= ~access_window;
            h_win_start <= access_window;
          end
        end

        STATE_WAIT: begin
          if (done & done_ok) begin
            state <= STATE_READY;
            ahb_hreadyout <= 1'b1;
            if (access_window & ~access_write) begin
              ahb_hrdata <= h_win_rdata;
            end
          end else if (done) begin
            state <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        STATE_ERROR: begin
          state <= STATE_READY;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= STATE_READY;
        end
      endcase
    end
  end

  // access kind, held through the data phase
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      access_window <= 1'b0;
      access_write <= 1'b0;
    end else if (take_address) begin
      access_window <= at_window;
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (take_address) begin
      access_word <= ahb_haddr[9:2];
    end
  end

  // row registers
  always_ff @(posedge hclk) begin
    if (~hresetn) begin
      gram_rows <= '0;
      apply_rows <= '0;
    end else begin
      if (write_gram_rows) begin
        gram_rows <= ahb_hwdata[15:0];
      end
      if (write_apply_rows) begin
        apply_rows <= ahb_hwdata[15:0];
      end
    end
  end

  // request registers, loaded in the data phase of a crossing access
  logic request_clk;

  bgo_clock_gate u_request_gate (
    .clk(hclk),
    .enable(state == STATE_TAKE),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    h_cmd_flags <= ahb_hwdata[4:0];
    h_cmd_gram_rows <= gram_rows;
    h_cmd_apply_rows <= apply_rows;
    h_win_write <= access_write;
    h_win_addr <= access_word;
    h_win_wdata <= ahb_hwdata;
  end

endmodule
