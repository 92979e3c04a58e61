// Two-flop synchronizer, one independent chain per bit.
module kve_sync #(
  parameter int WIDTH = 1,
  parameter bit ASYNCHRONOUS_RESET = 1'b0    // only for the TAP, whose flops are reset by trst_n
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  if (ASYNCHRONOUS_RESET) begin : g_asynchronous_reset
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        sync_stage1 <= '0;
        sync_stage2 <= '0;
      end else begin
        sync_stage1 <= data_in;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : g_synchronous_reset
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        sync_stage1 <= '0;
        sync_stage2 <= '0;
      end else begin
        sync_stage1 <= data_in;
        sync_stage2 <= sync_stage1;
      end
    end
  end

  assign data_out = sync_stage2;

endmodule
