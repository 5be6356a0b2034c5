module bgo_cdc (
  input  logic clk,
  input  logic reset,
  input  logic hclk,
  input  logic hresetn,

  // hclk side
  input  logic h_cmd_start,
  input  logic [4:0] h_cmd_flags,
  input  logic [15:0] h_cmd_gram_rows,
  input  logic [15:0] h_cmd_apply_rows,
  output logic h_cmd_done,
  output logic h_cmd_ok,
  input  logic h_win_start,
  input  logic h_win_write,
  input  logic [7:0] h_win_addr,
  input  logic [31:0] h_win_wdata,
  output logic h_win_done,
  output logic h_win_ok,
  output logic [31:0] h_win_rdata,
  output logic [3:0] h_status,
  output logic h_compute_reset,

  // clk side
  output logic cmd_valid,
  output logic [4:0] cmd_flags,
  output logic [15:0] cmd_gram_rows,
  output logic [15:0] cmd_apply_rows,
  input  logic cmd_resp,
  input  logic cmd_ok,
  output logic win_valid,
  output logic win_write,
  output logic [7:0] win_addr,
  output logic [31:0] win_wdata,
  input  logic win_resp,
  input  logic win_ok,
  input  logic [31:0] win_rdata,
  input  logic [3:0] status,
  output logic fabric_reset
);

  // each reset into the other domain
  logic fabric_resetn_sync;

  bgo_sync u_fabric_reset_sync (
    .clk(clk),
    .async_in(hresetn),
    .sync_out(fabric_resetn_sync)
  );

  assign fabric_reset = ~fabric_resetn_sync;

  bgo_sync u_compute_reset_sync (
    .clk(hclk),
    .async_in(reset),
    .sync_out(h_compute_reset)
  );

  // status bits
  bgo_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(hclk),
    .async_in(status),
    .sync_out(h_status)
  );

  // hresetn clears the request toggle and its held data only from its third
  // cycle on, so fabric_reset reaches the clk side first and a request already
  // on its way is taken whole or not at all
  logic h_reset_seen;
  logic h_reset_held;
  logic h_fabric_clear;

  always_ff @(posedge hclk) begin
    h_reset_seen <= ~hresetn;
    h_reset_held <= h_reset_seen;
  end

  assign h_fabric_clear = ~hresetn & h_reset_seen & h_reset_held;

  // handshake state of both sides
  logic h_request;
  logic h_acknowledge_sync;
  logic h_cmd_busy;
  logic h_win_busy;
  logic h_answered;
  logic h_ok;
  logic [31:0] h_rdata;
  logic c_request_sync;
  logic c_clear;
  logic c_seen;
  logic c_acknowledge;
  logic c_busy;
  logic c_live;
  logic c_is_window;
  logic c_issue;
  logic c_resp;
  logic c_resp_ok;
  logic c_ok;
  logic [31:0] c_rdata;

  assign h_answered = h_compute_reset | (h_acknowledge_sync == h_request);
  assign h_cmd_done = h_cmd_busy & h_answered;
  assign h_win_done = h_win_busy & h_answered;
  assign h_cmd_ok = h_ok & ~h_compute_reset;
  assign h_win_ok = h_ok & ~h_compute_reset;
  assign h_win_rdata = h_rdata;

  // a request still outstanding when the compute reset is seen ends at once
  // with ok = 0, because the clk side has dropped it and will never
  // acknowledge it
  always_ff @(posedge hclk) begin
    if (h_fabric_clear) begin
      h_request <= 1'b0;
      h_cmd_busy <= 1'b0;
      h_win_busy <= 1'b0;
      h_ok <= 1'b0;
    end else begin
      if (h_cmd_start) begin
        h_cmd_busy <= 1'b1;
      end else if (h_cmd_done) begin
        h_cmd_busy <= 1'b0;
      end

      if (h_win_start) begin
        h_win_busy <= 1'b1;
      end else if (h_win_done) begin
        h_win_busy <= 1'b0;
      end

      if (h_compute_reset) begin
        h_request <= 1'b0;
      end else if (h_cmd_start | h_win_start) begin
        h_request <= ~h_request;
      end

      if (h_compute_reset) begin
        h_ok <= 1'b0;
      end else if (h_cmd_busy | h_win_busy) begin
        h_ok <= c_ok;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (h_win_busy) begin
      h_rdata <= c_rdata;
    end
  end

  // held request data, cleared so that a request seen across a reset could
  // only be a read of window word 0 or a command without steps
  logic h_is_window;
  logic [4:0] h_flags;
  logic [15:0] h_gram_rows;
  logic [15:0] h_apply_rows;
  logic h_write;
  logic [7:0] h_addr;
  logic [31:0] h_wdata;

  always_ff @(posedge hclk) begin
    if (h_fabric_clear | h_compute_reset) begin
      h_is_window <= 1'b0;
      h_flags <= '0;
      h_gram_rows <= '0;
      h_apply_rows <= '0;
      h_write <= 1'b0;
      h_addr <= '0;
      h_wdata <= '0;
    end else if (h_cmd_start | h_win_start) begin
      h_is_window <= h_win_start;
      h_flags <= h_cmd_flags;
      h_gram_rows <= h_cmd_gram_rows;
      h_apply_rows <= h_cmd_apply_rows;
      h_write <= h_win_write;
      h_addr <= h_win_addr;
      h_wdata <= h_win_wdata;
    end
  end

  // clk side of the handshake
  bgo_sync u_request_sync (
    .clk(clk),
    .async_in(h_request),
    .sync_out(c_request_sync)
  );

  bgo_sync u_acknowledge_sync (
    .clk(hclk),
    .async_in(c_acknowledge),
    .sync_out(h_acknowledge_sync)
  );

  assign c_clear = reset | fabric_reset;
  assign c_issue = ~c_clear & ~c_busy & (c_request_sync != c_seen);
  assign c_resp = c_is_window ? win_resp : cmd_resp;
  assign c_resp_ok = c_is_window ? win_ok : cmd_ok;

  always_ff @(posedge clk) begin
    if (c_clear) begin
      c_seen <= 1'b0;
      c_acknowledge <= 1'b0;
      c_live <= 1'b0;
      c_ok <= 1'b0;
      cmd_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      cmd_valid <= c_issue & ~h_is_window;
      win_valid <= c_issue & h_is_window;

      if (c_issue) begin
        c_seen <= c_request_sync;
      end

      if (c_issue) begin
        c_live <= 1'b1;
      end else if (c_resp) begin
        c_live <= 1'b0;
      end

      if (c_live & c_resp) begin
        c_acknowledge <= c_seen;
        c_ok <= c_resp_ok;
      end
    end
  end

  // a request issued before fabric_reset is still owed a response by
  // bgo_ctrl, so the next request waits for it and the response is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      c_busy <= 1'b0;
      c_is_window <= 1'b0;
    end else if (c_issue) begin
      c_busy <= 1'b1;
      c_is_window <= h_is_window;
    end else if (c_resp) begin
      c_busy <= 1'b0;
    end
  end

  // request data into the clk domain
  always_ff @(posedge clk) begin
    if (c_issue) begin
      cmd_flags <= h_flags;
      cmd_gram_rows <= h_gram_rows;
      cmd_apply_rows <= h_apply_rows;
      win_write <= h_write;
      win_addr <= h_addr;
      win_wdata <= h_wdata;
    end
  end

  // read data have no reset because they are used only after an acknowledge
  // with ok = 1, and c_ok is cleared with the acknowledge. clearing them could
  // only tear a word that the hclk side is sampling
  always_ff @(posedge clk) begin
    if (c_live & c_resp & c_is_window) begin
      c_rdata <= win_rdata;
    end
  end

endmodule
