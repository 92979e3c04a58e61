// Meta sweep after reset and BIST, and the slice ready flag.
module kve_slice_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_start,
  input  logic       mbist_busy,
  output logic       sweep_active,
  output logic [7:0] sweep_address,
  output logic       ready
);

  logic busy_before;

  // The sweep is armed in reset, so it starts with the first cycle after
  // the release and writes invalid meta to all 256 sets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_before <= 1'b0;
      sweep_active <= 1'b1;
      sweep_address <= '0;
      ready <= 1'b0;
    end else begin
      busy_before <= mbist_busy;
      if (mbist_start || mbist_busy) begin
        sweep_active <= 1'b0;
        ready <= 1'b0;
      end else if (busy_before) begin
        sweep_active <= 1'b1;
        sweep_address <= '0;
      end else if (sweep_active) begin
        sweep_address <= sweep_address + 1'b1;
        if (sweep_address == 8'hff) begin
          sweep_active <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

endmodule
