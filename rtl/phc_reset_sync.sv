// Reset synchronizer; test mode hands the reset pin straight to the flops.
module phc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The flops have synchronous resets, so assertion is synchronized too.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
