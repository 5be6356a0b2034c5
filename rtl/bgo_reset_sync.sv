module bgo_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_async,
  output logic reset_sync
);

  // assertion and release both pass two flops, so ports and logic enter and
  // leave reset on the same edge and no neighbour sees an asynchronous fall
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= reset_n_async;
    stage2_n <= stage1_n;
  end

  // test mode takes the pin directly, so scan capture controls the reset
  assign reset_sync = test_mode ? ~reset_n_async : ~stage2_n;

endmodule
