// Staging SRAM macro behind its BIST collar.
module kve_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wd
);

  logic         macro_clock;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wd;

  // BIST COLLAR
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wd = bist_active ? bist_wd : wd;

  // MACRO CLOCK GATE
  // The macro is clocked only in cycles with an access, BIST's included.
  kve_clock_gate u_clock_gate (
    .clock       (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (macro_clock),
    .ce_in   (macro_ce)
  );

endmodule
