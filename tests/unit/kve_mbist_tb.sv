// March C- run over the staging and list context SRAMs, as at the top.
`timescale 1ns / 1ps

module kve_mbist_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic [1:0]   fail;
  logic [1:0]   bist_ce;
  logic         bist_we;
  logic [6:0]   bist_addr;
  logic         bist_pattern;
  logic [255:0] staging_rd;
  logic [63:0]  context_rd;
  int           errors = 0;

  always #0.5 clk = ~clk;

  kve_mbist #(
    .NUM        (2),
    .ADDR_WIDTH (7),
    .DATA_WIDTH (256),
    .DEPTHS     ({16'd128, 16'd64}),
    .WIDTHS     ({16'd64, 16'd256})
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .mem_ce      (bist_ce),
    .mem_we      (bist_we),
    .mem_addr    (bist_addr),
    .mem_pattern (bist_pattern),
    .rd_data     ({192'd0, context_rd, staging_rd})
  );

  kve_sram_64x256 u_staging (
    .clk         (clk),
    .ce          (1'b0),
    .we          (1'b0),
    .addr        (6'd0),
    .wd          (256'd0),
    .rd          (staging_rd),
    .bist_active (busy),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr[5:0]),
    .bist_wd     ({256{bist_pattern}})
  );

  kve_sram_128x64 u_context (
    .clk         (clk),
    .ce          (1'b0),
    .we          (1'b0),
    .addr        (7'd0),
    .wd          (64'd0),
    .rd          (context_rd),
    .bist_active (busy),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wd     ({64{bist_pattern}})
  );

  // Two runs, so done and fail are seen to clear at a new start. March C-
  // takes ten accesses a word over the deeper macro (128), and done follows
  // one cycle after the last read.
  initial begin
    int expect_fail;
    int cycles;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = 0;
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    for (int run = 0; run < 2; run++) begin
      @(negedge clk);
      start <= 1'b1;
      @(negedge clk);
      start <= 1'b0;
      cycles = 0;
      while (!done && cycles < 3000) begin
        @(negedge clk);
        cycles++;
      end
      $display("run %0d: done after %0d cycles, fail %b", run, cycles, fail);
      if (!done || fail != 2'(expect_fail) || cycles != 1281) begin
        $display("ERROR: want done after 1281 cycles with fail %b", 2'(expect_fail));
        errors++;
      end
      repeat (5) @(negedge clk);
      if (!done || busy) begin
        $display("ERROR: done not held");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
