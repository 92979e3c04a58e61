// Four-state check that no control output of the top or a slice is unknown after reset.
`timescale 1ns / 1ps
module xcheck_tb;

  localparam realtime RESET_NS = 100.0;
  localparam int CYCLES = 400;
  localparam int CONTROLS = 27;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_last;
  logic         map_req_valid;
  logic [191:0] map_req_data;
  logic         map_rsp_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         tdo;
  logic [15:0]  scan_out;

  // CLOCKS
  always #0.5555 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  boreray_kve dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (128'd0),
    .cmd_last       (1'b0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_data       (cpl_data),
    .cpl_last       (cpl_last),
    .map_req_valid  (map_req_valid),
    .map_req_ready  (1'b1),
    .map_req_data   (map_req_data),
    .map_rsp_valid  (1'b0),
    .map_rsp_ready  (map_rsp_ready),
    .map_rsp_data   (64'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  logic [CONTROLS-1:0] controls;
  assign controls = {
    cmd_ready, cpl_valid, cpl_last, map_req_valid, map_rsp_ready, ring_out_frame, tdo,
    dut.u_slice_0.req_credit, dut.u_slice_0.rsp_valid, dut.u_slice_0.rsp_last,
    dut.u_slice_0.slice_ready, dut.u_slice_0.mbist_done,
    dut.u_slice_1.req_credit, dut.u_slice_1.rsp_valid, dut.u_slice_1.rsp_last,
    dut.u_slice_1.slice_ready, dut.u_slice_1.mbist_done,
    dut.u_slice_2.req_credit, dut.u_slice_2.rsp_valid, dut.u_slice_2.rsp_last,
    dut.u_slice_2.slice_ready, dut.u_slice_2.mbist_done,
    dut.u_slice_3.req_credit, dut.u_slice_3.rsp_valid, dut.u_slice_3.rsp_last,
    dut.u_slice_3.slice_ready, dut.u_slice_3.mbist_done
  };

  function automatic string control_name(int index);
    string top_names[7] = '{"cmd_ready", "cpl_valid", "cpl_last", "map_req_valid", "map_rsp_ready",
                            "ring_out_frame", "tdo"};
    string slice_names[5] = '{"req_credit", "rsp_valid", "rsp_last", "slice_ready", "mbist_done"};
    int position = CONTROLS - 1 - index;
    if (position < 7) begin
      return top_names[position];
    end
    return $sformatf("u_slice_%0d.%s", (position - 7) / 5, slice_names[(position - 7) % 5]);
  endfunction

  int unknown_samples = 0;
  int unknown_count[string];
  string first_unknown = "";

  task automatic sample(string when);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_samples == 0) begin
          first_unknown = $sformatf("%s %s", control_name(i), when);
        end
        unknown_samples++;
        unknown_count[control_name(i)]++;
      end
    end
  endtask

  // RESETS
  // All three are asserted together at power-up for the minimum length, with
  // every clock running, and released apart from any clock edge.
  int ready_cycle = -1;

  initial begin
    #(RESET_NS + 0.3);
    sample("at the end of reset");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      sample($sformatf("%0d cycles after reset", cycle));
      if (ready_cycle < 0 && cmd_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    if (unknown_samples == 0) begin
      $display("PASS xcheck: %0d control outputs known through %0d cycles after reset, cmd_ready high after %0d cycles",
               CONTROLS, CYCLES, ready_cycle);
    end else begin
      string names = "";
      foreach (unknown_count[name]) begin
        names = {names, names == "" ? "" : ", ", $sformatf("%s (%0d)", name, unknown_count[name])};
      end
      $display("FAIL xcheck: %0d of %0d control outputs unknown after reset, first %s; unknown samples: %s",
               unknown_count.num(), CONTROLS, first_unknown, names);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
