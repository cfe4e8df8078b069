// Reset synchronizer

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are taken on the clock, so the input is
  // sampled like any other asynchronous signal.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule
