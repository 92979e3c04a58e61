// Wrapping 32-bit event counter whose upper half takes a carry computed one cycle ahead.
module kve_ring_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;      // count_low is all ones

  // Two 16-bit adders run in parallel to keep the count within one 900 MHz cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low  <= 16'b0;
      count_high <= 16'b0;
      low_full   <= 1'b0;
    end else if (increment) begin
      count_low <= count_low + 16'd1;
      low_full  <= count_low == 16'hFFFE;
      if (low_full)
        count_high <= count_high + 16'd1;
    end
  end

  assign count = {count_high, count_low};

endmodule
