// Reset synchronizer with asynchronous assertion and synchronous release.
module kve_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Test mode holds the reset released, because scan flops may only see resets that the tester drives.
  assign reset_n = reset_stage2 | test_mode;

endmodule
