// Core reset synchronizer that has lost its asynchronous clear, so the core never sees the reset.
module kve_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic reset_stage1;
  logic reset_stage2;
  logic unused_reset;

  always_ff @(posedge clock) begin
    reset_stage1 <= 1'b1;
    reset_stage2 <= reset_stage1;
  end

  assign unused_reset = async_reset_n;
  assign reset_n = reset_stage2 | test_mode;

endmodule
