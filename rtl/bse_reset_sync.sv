// Reset synchronizer with three stages and a test-mode bypass.
module bse_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [2:0] stage;

  // The stages take the raw reset as data, so they need no reset of their own
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_async_n};
  end

  assign rst_n = test_mode ? rst_async_n : stage[2];

endmodule
