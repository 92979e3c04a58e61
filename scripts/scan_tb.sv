// Shifts a random pattern through every scan chain of the netlist in one SCAN_CFG setting.
`timescale 1ns / 1ps
module scan_tb;

  localparam int CHAINS = 16;
  localparam int OBSERVED = 64;  // bits compared behind the chain's own length

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         tdo;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_last;
  logic         map_req_valid;
  logic [191:0] map_req_data;
  logic         map_rsp_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  boreray_kve dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (128'd0),
    .cmd_last       (1'b0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b0),
    .cpl_data       (cpl_data),
    .cpl_last       (cpl_last),
    .map_req_valid  (map_req_valid),
    .map_req_ready  (1'b0),
    .map_req_data   (map_req_data),
    .map_rsp_valid  (1'b0),
    .map_rsp_ready  (map_rsp_ready),
    .map_rsp_data   (64'd0),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // TAP
  // TMS and TDI change while TCK is low, and TDO is read before the rising edge.
  task automatic tap_step(input logic next_tms, input logic next_tdi, output logic sampled);
    tms = next_tms;
    tdi = next_tdi;
    #9;
    sampled = tdo;
    #1 tck = 1'b1;
    #10 tck = 1'b0;
  endtask

  task automatic tap_moves(input string moves);
    logic ignored;
    foreach (moves[i]) begin
      tap_step(moves[i] == "1", 1'b0, ignored);
    end
  endtask

  task automatic tap_shift(input int width, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
  endtask

  task automatic write_scan_config(input logic [1:0] value, output logic [1:0] read_back);
    logic [31:0] captured;
    tap_moves("01100");
    tap_shift(4, 32'hA, captured);
    tap_moves("10");
    tap_moves("100");
    tap_shift(2, value, captured);
    tap_moves("10");
    tap_moves("100");
    tap_shift(2, value, captured);
    tap_moves("10");
    read_back = captured[1:0];
  endtask

  // CHAINS OF EACH SETTING
  // Setting 1 joins chains 4g to 4g+3 behind scan_in[g], setting 2 all sixteen.
  int config_value;
  int chain_length[CHAINS];
  int chain_inverted[CHAINS];
  int outputs;
  int joined;
  int expected_length[CHAINS];
  int expected_inverted[CHAINS];

  initial begin
    if (!$value$plusargs("config=%d", config_value)) begin
      $fatal(1, "FAIL scan_shift: no +config");
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length[c]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", c), chain_inverted[c])) begin
        $fatal(1, "FAIL scan_shift: no length for chain %0d", c);
      end
    end
    outputs = config_value == 0 ? 16 : config_value == 1 ? 4 : 1;
    joined = CHAINS / outputs;
    for (int o = 0; o < outputs; o++) begin
      expected_length[o] = 0;
      expected_inverted[o] = 0;
      for (int c = o * joined; c < (o + 1) * joined; c++) begin
        expected_length[o] += chain_length[c];
        expected_inverted[o] ^= chain_inverted[c];
      end
    end
  end

  // SHIFT
  // The chains start unknown, so each output stays unknown until the first
  // bit has passed its whole length, and then repeats the input stream.
  logic sent[CHAINS][$];
  int first_known[CHAINS];
  int mismatches[CHAINS];
  int unused_unknown;
  int failures;
  string text;

  initial begin
    logic [1:0] read_back;
    int cycles;
    int shortest;
    int longest;

    #100 trst_n = 1'b1;
    write_scan_config(config_value[1:0], read_back);
    if (read_back !== config_value[1:0]) begin
      $display("FAIL scan_shift: SCAN_CFG reads back %b after writing %0d", read_back, config_value);
      $fatal(1, "SCAN_CFG not written");
    end

    cycles = 0;
    for (int o = 0; o < outputs; o++) begin
      cycles = expected_length[o] + OBSERVED > cycles ? expected_length[o] + OBSERVED : cycles;
      first_known[o] = -1;
      mismatches[o] = 0;
    end
    unused_unknown = 0;
    void'($urandom(config_value + 1));

    for (int cycle = 0; cycle < cycles + 8; cycle++) begin
      scan_in = $urandom;
      for (int o = 0; o < CHAINS; o++) begin
        sent[o].push_back(scan_in[o]);
      end
      #4;
      for (int o = 0; o < outputs; o++) begin
        if (first_known[o] < 0 && !$isunknown(scan_out[o])) begin
          first_known[o] = cycle;
        end
        if (cycle >= expected_length[o] && cycle < expected_length[o] + OBSERVED) begin
          if (scan_out[o] !== (sent[o][cycle - expected_length[o]] ^ expected_inverted[o][0])) begin
            mismatches[o]++;
          end
        end
      end
      for (int o = outputs; o < CHAINS; o++) begin
        if (scan_out[o] !== 1'b0) begin
          unused_unknown++;
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // VERDICT
    failures = 0;
    for (int o = 0; o < outputs; o++) begin
      text = $sformatf("scan_out[%0d] after %0d cycles (expected %0d), %0d of %0d bits wrong%s",
                       o, first_known[o], expected_length[o], mismatches[o], OBSERVED,
                       expected_inverted[o] ? ", inverted" : "");
      if (first_known[o] == expected_length[o] && mismatches[o] == 0) begin
        $display("PASS chain %s", text);
      end else begin
        $display("FAIL chain %s", text);
        failures++;
      end
    end
    if (unused_unknown != 0) begin
      $display("FAIL unused scan outputs: %0d samples not low", unused_unknown);
      failures++;
    end
    shortest = expected_length[0];
    longest = expected_length[0];
    for (int o = 1; o < outputs; o++) begin
      shortest = expected_length[o] < shortest ? expected_length[o] : shortest;
      longest = expected_length[o] > longest ? expected_length[o] : longest;
    end
    if (failures == 0) begin
      $display("PASS scan_shift: SCAN_CFG %0d, %0d chains of %0d to %0d flops, %0d cycles", config_value, outputs,
               shortest, longest, cycles);
    end else begin
      $display("FAIL scan_shift: SCAN_CFG %0d, %0d of %0d chains failed", config_value, failures, outputs);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
