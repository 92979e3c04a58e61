`timescale 1ns/1ps

module kve_tb;

  import kve_ref_pkg::*;
  import kve_host_pkg::*;
  import kve_mapper_pkg::*;
  import kve_scoreboard_pkg::*;
  import kve_ring_pkg::*;
  import kve_tap_pkg::*;
  import kve_env_pkg::*;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic cmd_last;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic cpl_last;
  logic map_req_valid;
  logic map_req_ready;
  logic [191:0] map_req_data;
  logic map_rsp_valid;
  logic map_rsp_ready;
  logic [63:0] map_rsp_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  boreray_kve dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_last(cpl_last),
    .map_req_valid(map_req_valid),
    .map_req_ready(map_req_ready),
    .map_req_data(map_req_data),
    .map_rsp_valid(map_rsp_valid),
    .map_rsp_ready(map_rsp_ready),
    .map_rsp_data(map_rsp_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  kve_env env;
  int rst_low_iterations;
  bit prev_cpl_pending;
  bit [127:0] prev_cpl_data;
  bit prev_cpl_last;
  bit prev_req_pending;
  bit [191:0] prev_req_data;
  bit prev_cmd_ready;
  bit debug_stalls;
  bit trace_ring;
  logic [15:0] prev_scan_out;
  int sram_reset_cycles;
  bit sram_armed_once;

  // CLOCKS
  task automatic clock_core();
    clk = 0;
    forever begin
      #(env.clk_low_ps * 1ps);
      clk = 1;
      env.clk_rise_ns = $realtime;
      #(env.clk_high_ps * 1ps);
      clk = 0;
      env.clk_fall_ns = $realtime;
    end
  endtask

  task automatic clock_ring();
    ring_clk = 0;
    #(0.37);
    forever begin
      if (!env.ring_clk_run) begin
        while (!env.ring_clk_run) begin
          @(env.drive_change);
        end
        #(0.37);
      end
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 0;
    end
  endtask

  task automatic clock_tap();
    tck = 0;
    #(3.13);
    forever begin
      if (!env.tck_run) begin
        tck = 0;
        while (!env.tck_run) begin
          @(env.drive_change);
        end
        #(1.07);
      end
      #(TCK_PERIOD_NS / 2.0);
      tck = 1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 0;
    end
  endtask

  // CORE DOMAIN
  function automatic bit random_ready(int permille);
    return (permille >= 1000) || ($urandom_range(0, 999) < permille);
  endfunction

  function automatic void on_core_reset();
    env.host.core_reset();
    env.mapper.core_reset();
    env.sb.core_reset();
    prev_cpl_pending = 0;
    prev_req_pending = 0;
    env.core_ready = 0;
  endfunction

  // SRAM ENABLE CHECK
  // The models judge accesses once rst_n has been low for eight cycles with
  // the test pins low, by when the synchronizer and the slice reset flops
  // have passed the reset on. Test mode leaves random scan contents in the
  // registers, so it disarms the check until the next reset has acted.
  localparam int SRAM_ARM_CYCLES = 8;

  function automatic void sram_reports();
    while (kve_sram_fault_pkg::reports.size() > 0) begin
      kve_log::error({"SRAM enable rule: ", kve_sram_fault_pkg::reports.pop_front()});
    end
  endfunction

  function automatic void sram_check();
    if (test_mode !== 1'b0 || scan_en !== 1'b0) begin
      sram_reset_cycles = 0;
      if (kve_sram_fault_pkg::armed) begin
        kve_sram_fault_pkg::arm(0);
      end
    end else if (rst_n !== 1'b1) begin
      if (sram_reset_cycles == 0 && kve_sram_fault_pkg::armed) begin
        kve_sram_fault_pkg::arm(0);
      end
      sram_reset_cycles++;
      if (sram_reset_cycles == SRAM_ARM_CYCLES) begin
        kve_sram_fault_pkg::arm(1);
        sram_armed_once = 1;
      end
    end else begin
      sram_reset_cycles = 0;
    end
    sram_reports();
  endfunction

  task automatic core_loop();
    logic pre_cmd_ready;
    logic pre_cpl_valid;
    logic pre_req_valid;
    logic pre_rsp_ready;
    bit pre_cmd_valid;
    bit pre_cpl_ready;
    bit pre_map_req_ready;
    bit pre_rsp_valid;
    bit rsp_valid;
    bit [63:0] rsp_word;
    bit rst_changed;
    kv_entry done;
    forever begin
      @(negedge clk);
      env.cycle++;
      kve_log::cycle = env.cycle;

      // reset control
      rst_changed = 0;
      if (env.rst_hold > 0) begin
        if (rst_n !== 1'b0) begin
          rst_n = 0;
          env.rst_level = 0;
          rst_changed = 1;
          on_core_reset();
        end
        env.rst_hold--;
      end else if (rst_n !== 1'b1) begin
        rst_n = 1;
        env.rst_level = 1;
        rst_changed = 1;
        env.release_cycle = env.cycle;
        env.core_ready = 0;
        env.ready_overdue = 0;
      end
      sram_check();

      // drive
      pre_cmd_ready = cmd_ready;
      pre_cpl_valid = cpl_valid;
      pre_req_valid = map_req_valid;
      pre_rsp_ready = map_rsp_ready;
      pre_cmd_valid = cmd_valid;
      pre_cpl_ready = cpl_ready;
      pre_map_req_ready = map_req_ready;
      pre_rsp_valid = map_rsp_valid;
      env.host.drive(env.cycle);
      cmd_valid = env.host.valid;
      cmd_data = env.host.data;
      cmd_last = env.host.last;
      cpl_ready = !env.cpl_hold && random_ready(env.cpl_ready_permille);
      map_req_ready = !env.map_hold && random_ready(env.map_ready_permille);
      env.mapper.drive(env.cycle, rsp_valid, rsp_word);
      map_rsp_valid = rsp_valid && (rst_n === 1'b1);
      map_rsp_data = rsp_word;
      scan_in = env.scan_shifting ? 16'($urandom) : 16'h0;
      #(env.period_ns / 4.0);

      // sample
      if (env.scan_shifting) begin
        env.scan_out_changes += $countones(scan_out ^ prev_scan_out);
      end
      prev_scan_out = scan_out;
      if (env.scan_window) begin
        rst_low_iterations = 0;
      end else if (rst_n !== 1'b1) begin
        rst_low_iterations++;
        if (rst_low_iterations >= 2 &&
            (cmd_ready !== 1'b0 || cpl_valid !== 1'b0 || map_req_valid !== 1'b0 || map_rsp_ready !== 1'b0)) begin
          kve_log::error($sformatf("with rst_n low: cmd_ready %b cpl_valid %b map_req_valid %b map_rsp_ready %b",
                                   cmd_ready, cpl_valid, map_req_valid, map_rsp_ready));
        end
      end else begin
        rst_low_iterations = 0;
        check_core_outputs(rst_changed, pre_cmd_ready, pre_cpl_valid, pre_req_valid, pre_rsp_ready,
                           pre_cmd_valid, pre_cpl_ready, pre_map_req_ready, pre_rsp_valid);

        // transfers at the coming edge
        if (cmd_valid && cmd_ready === 1'b1) begin
          done = env.host.transfer(env.cycle);
          if (done != null) begin
            env.sb.accepted(done, env.cycle);
          end
        end else if (cmd_valid) begin
          env.host.stall_cycles++;
          if (debug_stalls) begin
            kve_log::note($sformatf("entry refused: %0d outstanding, %0d mapping requests waiting", env.sb.outstanding.size(),
                                    env.mapper.outstanding()));
          end
        end
        if (cpl_valid === 1'b1 && cpl_ready) begin
          env.sb.completion_beat(cpl_data, cpl_last === 1'b1, env.cycle);
        end
        if (map_req_valid === 1'b1 && map_req_ready) begin
          env.sb.map_request(map_req_data, env.cycle);
        end
        if (map_rsp_valid && map_rsp_ready === 1'b1) begin
          env.mapper.transfer(env.cycle);
        end
        prev_cpl_pending = (cpl_valid === 1'b1) && !cpl_ready;
        prev_cpl_data = cpl_data;
        prev_cpl_last = cpl_last;
        prev_req_pending = (map_req_valid === 1'b1) && !map_req_ready;
        prev_req_data = map_req_data;
      end
      if (rst_n === 1'b1 && env.core_ready && !env.bist_window && cmd_ready !== 1'b1) begin
        env.ready_low_cycles++;
      end
      env.cmd_ready_level = (cmd_ready === 1'b1);
      track_bist();
      prev_cmd_ready = (cmd_ready === 1'b1);
      -> env.core_tick;
      if (kve_log::errors > kve_log::abort_errors) begin
        finish_run();
      end
    end
  endtask

  function automatic void check_core_outputs(bit rst_changed, logic pre_cmd_ready, logic pre_cpl_valid,
                                             logic pre_req_valid, logic pre_rsp_ready, bit pre_cmd_valid,
                                             bit pre_cpl_ready, bit pre_map_req_ready, bit pre_rsp_valid);
    // reset to ready
    if (!env.core_ready) begin
      if (cmd_ready === 1'b1) begin
        env.core_ready = 1;
        env.ready_rise_cycle = env.cycle;
        if (int'(env.cycle - env.release_cycle) > env.reset_to_ready_worst) begin
          env.reset_to_ready_worst = int'(env.cycle - env.release_cycle);
        end
        if (env.cycle - env.release_cycle > READY_LIMIT) begin
          kve_log::error($sformatf("cmd_ready rose %0d cycles after rst_n, limit %0d", env.cycle - env.release_cycle, READY_LIMIT));
        end
      end else begin
        if (!env.ready_overdue && env.cycle - env.release_cycle > READY_LIMIT + 4) begin
          env.ready_overdue = 1;
          kve_log::error($sformatf("cmd_ready still low %0d cycles after rst_n rose", env.cycle - env.release_cycle));
        end
        if (cpl_valid !== 1'b0 || map_req_valid !== 1'b0) begin
          kve_log::error($sformatf("cpl_valid %b map_req_valid %b before cmd_ready rose after reset", cpl_valid, map_req_valid));
        end
      end
      return;
    end

    // known levels
    if ($isunknown({cmd_ready, cpl_valid, map_req_valid, map_rsp_ready})) begin
      kve_log::error($sformatf("unknown handshake output: cmd_ready %b cpl_valid %b map_req_valid %b map_rsp_ready %b",
                               cmd_ready, cpl_valid, map_req_valid, map_rsp_ready));
    end
    if (cpl_valid === 1'b1 && $isunknown({cpl_data, cpl_last})) begin
      kve_log::error($sformatf("unknown completion beat %032h last %b", cpl_data, cpl_last));
    end
    if (map_req_valid === 1'b1 && $isunknown(map_req_data)) begin
      kve_log::error($sformatf("unknown mapping request %048h", map_req_data));
    end

    // no combinational path between valid and ready
    if (!rst_changed) begin
      if (pre_cpl_ready != cpl_ready && pre_cpl_valid !== cpl_valid) begin
        kve_log::error("cpl_valid follows cpl_ready combinationally");
      end
      if (pre_map_req_ready != map_req_ready && pre_req_valid !== map_req_valid) begin
        kve_log::error("map_req_valid follows map_req_ready combinationally");
      end
      if (pre_cmd_valid != cmd_valid && pre_cmd_ready !== cmd_ready) begin
        kve_log::error("cmd_ready follows cmd_valid combinationally");
      end
      if (pre_rsp_valid != map_rsp_valid && pre_rsp_ready !== map_rsp_ready) begin
        kve_log::error("map_rsp_ready follows map_rsp_valid combinationally");
      end
    end

    // a beat that waits must hold still
    if (prev_cpl_pending && (cpl_valid !== 1'b1 || cpl_data !== prev_cpl_data || cpl_last !== prev_cpl_last)) begin
      kve_log::error($sformatf("completion beat changed before its transfer: %032h/%b became %b %032h/%b",
                               prev_cpl_data, prev_cpl_last, cpl_valid, cpl_data, cpl_last));
    end
    if (prev_req_pending && (map_req_valid !== 1'b1 || map_req_data !== prev_req_data)) begin
      kve_log::error($sformatf("mapping request changed before its transfer: %048h became %b %048h",
                               prev_req_data, map_req_valid, map_req_data));
    end

    // mapping responses are always taken outside BIST
    if (!env.bist_window && map_rsp_ready !== 1'b1) begin
      kve_log::error("map_rsp_ready low while the core is out of reset and no BIST runs");
    end
  endfunction

  // BIST seen from the command port: the fall of cmd_ready after a request,
  // and its rise after a long low stretch at the end of the run
  function automatic void track_bist();
    if (!env.bist_window || rst_n !== 1'b1 || !env.core_ready) begin
      env.bist_low_run = 0;
      return;
    end
    if (env.cycle < env.bist_update_edge) begin
      return;
    end
    if (cmd_ready !== 1'b1) begin
      if (env.bist_fall_cycle < 0) begin
        env.bist_fall_cycle = env.cycle;
        env.bist_fall_ns = env.clk_rise_ns;
      end
      env.bist_low_run++;
    end else begin
      if (env.bist_low_run >= 1500) begin
        env.bist_runs_seen++;
        env.bist_end_cycle = env.cycle;
        env.bist_end_ns = env.clk_rise_ns;
        env.sb.cache_cleared();
      end else if (env.bist_fall_cycle >= 0 && env.bist_low_run > 0 && env.cycle > env.bist_fall_cycle + 32 && env.bist_end_cycle < 0) begin
        kve_log::error($sformatf("cmd_ready rose after %0d low cycles while a BIST run drains or runs", env.bist_low_run));
      end
      env.bist_low_run = 0;
    end
  endfunction

  // RING DOMAIN
  task automatic ring_loop();
    bit [7:0] data;
    bit frame;
    forever begin
      @(negedge ring_clk);
      if (env.ring_rst_hold > 0) begin
        if (ring_rst_n !== 1'b0) begin
          ring_rst_n = 0;
          env.ring_rst_level = 0;
          env.ring.ring_reset();
        end
        env.ring_rst_hold--;
      end else if (ring_rst_n !== 1'b1) begin
        ring_rst_n = 1;
        env.ring_rst_level = 1;
        env.ring.ring_release(6);
      end
      env.ring.drive(data, frame, ring_rst_n !== 1'b1);
      ring_in_data = data;
      ring_in_frame = frame;
      #(1.0);
      env.ring.observe(ring_out_data, ring_out_frame, ring_rst_n !== 1'b1);
      if (trace_ring) begin
        kve_log::note($sformatf("ring %0d: in %b %02h out %b %02h", env.ring.cycle, ring_in_frame, ring_in_data, ring_out_frame, ring_out_data));
      end
      -> env.ring_tick;
    end
  endtask

  // TAP DOMAIN
  task automatic tap_loop();
    bit tms_value;
    bit tdi_value;
    forever begin
      @(negedge tck);
      if (trst_n !== 1'b1) begin
        env.tap.tap_reset();
        env.trst_fell = 0;
      end else if (env.trst_fell) begin
        env.tap.state_reset();
        env.trst_fell = 0;
      end
      env.tap.falling($realtime, tms_value, tdi_value);
      tms = tms_value;
      tdi = tdi_value;
      #(5.0);
      if (trst_n === 1'b1 && !env.trst_fell) begin
        env.tap.sampled(tdo, tms_value, tdi_value);
      end else begin
        env.tap.tap_reset();
      end
      -> env.tap_tick;
    end
  endtask

  task automatic tap_rise_loop();
    forever begin
      @(posedge tck);
      #(5.0);
      if (trst_n === 1'b1 && !env.trst_fell) begin
        env.tap.after_rising(tdo);
      end
    end
  endtask

  always @(negedge trst_n) begin
    env.trst_fell = 1;
  end

  // RUN CONTROL
  task automatic finish_run();
    sram_reports();
    if (!sram_armed_once || kve_sram_fault_pkg::judged == 0) begin
      kve_log::error($sformatf("the SRAM enable check judged %0d accesses", kve_sram_fault_pkg::judged));
    end
    kve_log::note($sformatf("SRAM enable check: %0d accesses judged, rule broken %0d times", kve_sram_fault_pkg::judged,
                            kve_sram_fault_pkg::violations));
    $display("SUMMARY %s: %s, reset to ready %0d cycles, errors %0d", env.test, env.sb.summary(), env.reset_to_ready_worst, kve_log::errors);
    if (kve_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", kve_log::errors);
    end
    $finish;
  endtask

  task automatic watchdog(real limit_us);
    #(limit_us * 1000.0);
    kve_log::error($sformatf("watchdog: %s still running after %0.1f us", env.test, limit_us));
    finish_run();
  endtask


  // PINS SET BY THE TEST SEQUENCES
  // Outside test mode scan_out is held low (boreray-kve interface, Ports): the
  // functional and BIST constraints leave the chain tails untimed at the
  // ports on that ground. It holds from any start value, so it is checked
  // from the first clock edge, on the RTL and on every netlist.
  always @(negedge clk) begin
    if (test_mode === 1'b0 && scan_out !== 16'd0) begin
      kve_log::error($sformatf("scan_out %04h while test_mode is low", scan_out));
    end
  end

  task automatic pin_loop();
    forever begin
      @(env.drive_change);
      trst_n = env.trst_level;
      test_mode = env.test_mode_level;
      scan_en = env.scan_en_level;
      if (env.tms_forced) begin
        tms = env.tms_value;
        env.tms_forced = 0;
      end
    end
  endtask

  initial begin : main
    real limit_us;
    real period;
    string name;
    int seed;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    period = 1.111;
    void'($value$plusargs("period_ns=%f", period));
    // Scan shift runs at the tester's 100 MHz, whatever +period_ns the sign-off adds
    if (name == "scan_shift_power") begin
      period = 10.0;
    end
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    env = new(name, period);
    rst_low_iterations = 0;
    sram_reset_cycles = 0;
    sram_armed_once = 0;
    kve_sram_fault_pkg::arm(0);
    prev_cpl_pending = 0;
    prev_req_pending = 0;
    prev_cmd_ready = 0;
    debug_stalls = $test$plusargs("debug_stalls");
    kve_log::trace = $test$plusargs("trace");
    trace_ring = $test$plusargs("trace_ring");
    if (!crc_self_test()) begin
      kve_log::error("CRC-32C of the reference model fails its check value");
    end

    // Resets start high and fall at once, so that the asynchronous reset of
    // the TAP and the reset synchronizers sees an edge from any start value
    rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    cmd_valid = 0;
    cmd_data = '0;
    cmd_last = 0;
    cpl_ready = 0;
    map_req_ready = 0;
    map_rsp_valid = 0;
    map_rsp_data = '0;
    ring_in_data = '0;
    ring_in_frame = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #0.01;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;

    fork
      clock_core();
      clock_ring();
      clock_tap();
      core_loop();
      ring_loop();
      tap_loop();
      tap_rise_loop();
      pin_loop();
      watchdog(limit_us);
    join_none

    kve_log::phase = "power-on";
    env.power_on();
    env.run_test();
    env.wait_quiet(40000);
    finish_run();
  end

endmodule
