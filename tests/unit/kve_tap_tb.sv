// Unit testbench of the TAP and the core-side BIST control.
`timescale 1ns/1ps
module kve_tap_tb;

  localparam logic [10:0] JEDEC_ID = 11'h2A5;
  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'h4B56, JEDEC_ID, 1'b1};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        core_rst_n;
  logic        bist_request;
  logic        bist_acknowledge;
  logic        status_request;
  logic [31:0] status_data;
  logic        status_acknowledge;
  logic [1:0]  scan_config;
  logic        drain_request;
  logic        drained = 1'b0;
  logic        bist_active;
  logic        bist_running;
  logic        mbist_start;
  logic [3:0]  slice_mbist_done = 4'hF;
  logic [19:0] slice_mbist_fail = 20'b0;
  logic        top_mbist_done = 1'b1;
  logic [1:0]  top_mbist_fail = 2'b0;
  logic        slices_ready = 1'b1;
  logic [19:0] slice_fail_pattern = 20'b0;
  logic [1:0]  top_fail_pattern = 2'b0;
  int          errors = 0;
  int          start_count = 0;
  logic        counting = 1'b0;

  always #0.5555 clk = ~clk;

  kve_reset_sync u_core_reset (
    .clock         (clk),
    .async_reset_n (rst_n),
    .test_mode     (1'b0),
    .reset_n       (core_rst_n)
  );

  kve_tap #(.JEDEC_ID(JEDEC_ID)) u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .scan_config        (scan_config)
  );

  kve_test_ctrl u_test_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .drain_request      (drain_request),
    .drained            (drained),
    .bist_active        (bist_active),
    .bist_running       (bist_running),
    .mbist_start        (mbist_start),
    .slice_mbist_done   (slice_mbist_done),
    .slice_mbist_fail   (slice_mbist_fail),
    .top_mbist_done     (top_mbist_done),
    .top_mbist_fail     (top_mbist_fail),
    .slices_ready       (slices_ready)
  );

  // DATAPATH AND MBIST MODEL
  always @(posedge clk) begin
    if (mbist_start && counting) begin
      start_count <= start_count + 1;
      slice_mbist_done <= 4'h0;
      top_mbist_done <= 1'b0;
      slices_ready <= 1'b0;
      fork
        begin
          repeat (500) @(posedge clk);
          slice_mbist_done <= 4'hF;
          top_mbist_done <= 1'b1;
          slice_mbist_fail <= slice_fail_pattern;
          top_mbist_fail <= top_fail_pattern;
          repeat (100) @(posedge clk);
          slices_ready <= 1'b1;
        end
      join_none
    end
  end

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%08h, expected 0x%08h", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: 0x%08h", name, seen);
    end
  endtask

  // JTAG DRIVER
  task automatic jtag_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  task automatic jtag_move(input logic tms_value);
    logic unused;
    jtag_clock(tms_value, 1'b0, unused);
  endtask

  task automatic jtag_reset();
    repeat (5) jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  // From Run-Test/Idle through one scan of length bits and back to Run-Test/Idle
  task automatic jtag_scan(input logic instruction_path, input int length,
                           input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = 32'b0;
    jtag_move(1'b1);
    if (instruction_path)
      jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      logic tdo_value;
      jtag_clock(bit_index == length - 1, data_in[bit_index], tdo_value);
      data_out[bit_index] = tdo_value;
    end
    jtag_move(1'b1);
    jtag_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data_out;
    jtag_scan(1'b1, 4, {28'b0, code}, data_out);
    captured = data_out[3:0];
  endtask

  function automatic logic [31:0] expected_status(input logic done_bit, input logic [19:0] slices, input logic [1:0] top);
    return {6'b0, top, slices, done_bit && slices == 0 && top == 0, done_bit, 2'b00};
  endfunction

  task automatic wait_bist_idle();
    int cycles = 0;
    while (bist_active && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // TESTS
  logic [3:0]  captured;
  logic [31:0] data_out;
  int          waited;

  initial begin
    // TRST with TCK stopped, from a random power-up state
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #2;
    check("tdo in trst_n", {31'b0, tdo}, 32'b0);
    check("bist_request in trst_n", {31'b0, bist_request}, 32'b0);
    check("scan_config in trst_n", {30'b0, scan_config}, 32'b0);
    #50;
    rst_n = 1'b1;
    counting = 1'b1;
    #20;
    trst_n = 1'b1;
    #20;

    // IDCODE selected without any instruction scan
    jtag_move(1'b0);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("idcode after trst_n", data_out, IDCODE_VALUE);
    check("no BIST after trst_n", start_count, 0);

    // IR capture and BYPASS
    load_instruction(4'hF, captured);
    check("ir capture", {28'b0, captured}, 32'h1);
    jtag_scan(1'b0, 8, 32'h000000A5, data_out);
    check("bypass 0xF", data_out[7:0], 8'h4A);
    load_instruction(4'h3, captured);
    jtag_scan(1'b0, 8, 32'h0000003C, data_out);
    check("bypass unknown 0x3", data_out[7:0], 8'h78);

    // IDCODE by instruction, with TDI reaching TDO after 32 bits
    load_instruction(4'h1, captured);
    jtag_scan(1'b0, 32, 32'h12345678, data_out);
    check("idcode by instruction", data_out, IDCODE_VALUE);

    // SCAN_CFG write, read back, 3 taken as 0
    load_instruction(4'hA, captured);
    jtag_scan(1'b0, 2, 32'h2, data_out);
    check("scan_cfg reset value", data_out[1:0], 2'd0);
    check("scan_config output 2", {30'b0, scan_config}, 32'd2);
    jtag_scan(1'b0, 2, 32'h3, data_out);
    check("scan_cfg read back 2", data_out[1:0], 2'd2);
    check("scan_config output for 3", {30'b0, scan_config}, 32'd0);
    jtag_scan(1'b0, 2, 32'h1, data_out);
    check("scan_cfg read back 3", data_out[1:0], 2'd3);
    check("scan_config output 1", {30'b0, scan_config}, 32'd1);

    // Status before any run
    load_instruction(4'h9, captured);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("status before run", data_out, 32'h0);

    // MBIST_CTRL write of 0 requests nothing
    load_instruction(4'h8, captured);
    jtag_scan(1'b0, 1, 32'h0, data_out);
    repeat (10) jtag_move(1'b0);
    check("write of 0 starts nothing", {31'b0, bist_active}, 32'b0);

    // MBIST_CTRL write reaches the core, which drains and then starts
    slice_fail_pattern = 20'h00000;
    top_fail_pattern = 2'b00;
    jtag_scan(1'b0, 1, 32'h1, data_out);
    waited = 0;
    while (!drain_request && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check("drain requested", {31'b0, drain_request}, 32'b1);
    repeat (30) @(posedge clk);
    check("no start before drained", start_count, 0);
    load_instruction(4'h9, captured);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("status draining", data_out, 32'h1);
    drained = 1'b1;
    repeat (20) @(posedge clk);
    check("one start pulse", start_count, 1);
    check("running", {31'b0, bist_running}, 32'b1);
    repeat (13) jtag_move(1'b0);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("status running within 16 tck", data_out[3:0], 4'h2);
    wait_bist_idle();
    check("inactive after sweep", {31'b0, bist_active}, 32'b0);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("status pass", data_out, expected_status(1'b1, 20'h0, 2'b0));
    drained = 1'b0;

    // A failing run reports its macros
    slice_fail_pattern = 20'h80421;
    top_fail_pattern = 2'b10;
    load_instruction(4'h8, captured);
    jtag_scan(1'b0, 1, 32'h1, data_out);
    repeat (20) jtag_move(1'b0);
    drained = 1'b1;
    repeat (20) @(posedge clk);
    wait_bist_idle();
    repeat (16) jtag_move(1'b0);
    load_instruction(4'h9, captured);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("status fail bits", data_out, expected_status(1'b1, 20'h80421, 2'b10));
    check("second start", start_count, 2);
    drained = 1'b0;

    // A request while a run drains is ignored
    load_instruction(4'h8, captured);
    jtag_scan(1'b0, 1, 32'h1, data_out);
    repeat (20) jtag_move(1'b0);
    jtag_scan(1'b0, 1, 32'h1, data_out);
    repeat (20) jtag_move(1'b0);
    drained = 1'b1;
    repeat (20) @(posedge clk);
    wait_bist_idle();
    repeat (20) jtag_move(1'b0);
    check("request during drain ignored", start_count, 3);
    drained = 1'b0;

    // trst_n drops a request that the core, held in reset, has not acknowledged
    rst_n = 1'b0;
    jtag_scan(1'b0, 1, 32'h1, data_out);
    check("request pending", {31'b0, bist_request}, 32'b1);
    trst_n = 1'b0;
    #100;
    check("request cleared by trst_n", {31'b0, bist_request}, 32'b0);
    rst_n = 1'b1;
    drained = 1'b1;
    repeat (300) @(posedge clk);
    check("no start after trst_n drop", start_count, 3);
    drained = 1'b0;
    trst_n = 1'b1;
    jtag_reset();
    check("scan_config cleared by trst_n", {30'b0, scan_config}, 32'd0);

    // rst_n while the request is pending discards it
    load_instruction(4'h8, captured);
    rst_n = 1'b0;
    jtag_scan(1'b0, 1, 32'h1, data_out);
    repeat (4) jtag_move(1'b0);
    check("request held while core in reset", {31'b0, bist_request}, 32'b1);
    rst_n = 1'b1;
    drained = 1'b1;
    repeat (20) jtag_move(1'b0);
    check("request returned", {31'b0, bist_request}, 32'b0);
    check("request across rst_n discarded", start_count, 3);
    load_instruction(4'h9, captured);
    jtag_scan(1'b0, 32, 32'h0, data_out);
    check("status after rst_n", data_out, 32'h0);

    // A request after the reset is taken normally
    load_instruction(4'h8, captured);
    jtag_scan(1'b0, 1, 32'h1, data_out);
    repeat (20) jtag_move(1'b0);
    check("start after rst_n", start_count, 4);

    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
