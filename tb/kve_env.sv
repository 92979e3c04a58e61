`timescale 1ns/1ps

package kve_env_pkg;

  import kve_ref_pkg::*;
  import kve_host_pkg::*;
  import kve_mapper_pkg::*;
  import kve_scoreboard_pkg::*;
  import kve_ring_pkg::*;
  import kve_tap_pkg::*;

  localparam bit [7:0] REG_BLOCK_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_ERROR = 8'h02;
  localparam bit [7:0] REG_COMMAND_COUNT = 8'h03;
  localparam bit [7:0] REG_HIT_COUNT = 8'h04;
  localparam bit [7:0] REG_MISS_COUNT = 8'h05;
  localparam bit [7:0] REG_SCRATCH = 8'h06;
  localparam bit [31:0] BLOCK_ID = 32'h4B56_0001;
  localparam bit [31:0] IDCODE = {4'h1, 16'h4B56, 11'h000, 1'b1};
  localparam real RING_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RING_RESET_CYCLES = 25;
  localparam int READY_LIMIT = 300;
  localparam int BIST_RUNNING_CYCLES = 2822;
  localparam int SCAN_CHAIN_LENGTH = 2137;  // longest of the 16 chains
  localparam int SCAN_FILLS = 4;
  // stuck bit of each code run, taken modulo the macro's width
  localparam int CODE_STUCK_BITS[5] = '{96, 3, 200, 63, 127};


  typedef struct {
    int length;
    key_t key;
    string name;
    int index;
    bit [21:0] signature;
  } kv_key;

  // Test sequences and the helpers they share; the module's loops move the pins.
  class kve_env;
    host_driver host;
    map_model mapper;
    scoreboard sb;
    ring_master ring;
    tap_driver tap;

    string test;
    real period_ns;
    int period_ps;
    int clk_high_ps;
    int clk_low_ps;
    int rst_cycles;
    bit noisy;
    bit [15:0] next_cid;

    event core_tick;
    event ring_tick;
    event tap_tick;
    event drive_change;

    // core domain, kept by the bench loops
    longint cycle;
    int rst_hold;
    bit rst_level;
    bit cmd_ready_level;
    bit core_ready;
    longint release_cycle;
    longint ready_rise_cycle;
    int reset_to_ready_worst;
    bit ready_overdue;
    int cpl_ready_permille;
    bit cpl_hold;
    int map_ready_permille;
    bit map_hold;
    longint ready_low_cycles;
    realtime clk_rise_ns;
    realtime clk_fall_ns;

    bit bist_window;
    longint bist_update_edge;
    longint bist_fall_cycle;
    longint bist_end_cycle;
    int bist_low_run;
    int bist_runs_seen;
    realtime bist_fall_ns;
    realtime bist_end_ns;

    // test pins
    bit test_mode_level;
    bit scan_en_level;
    bit scan_window;
    bit scan_shifting;
    longint scan_out_changes;

    // ring and TAP domains
    int ring_rst_hold;
    bit ring_rst_level;
    bit trst_level;
    bit trst_fell;
    bit tck_run;
    bit tms_forced;
    bit tms_value;
    bit ring_clk_run;


    kv_key bucket[SETS][$];
    bit bucket_taken[SETS];
    kv_key twins[$];
    bit issued[string];
    // Counters of a sweep live here: Verilator 5.046 can fold a task-local
    // counter's first value into its use after a loop that waits
    int tally[string];

    function new(string name, real period);
      test = name;
      period_ns = period;
      period_ps = int'(period_ns * 1000.0 + 0.5);
      clk_high_ps = period_ps / 2;
      clk_low_ps = period_ps - clk_high_ps;
      rst_cycles = int'($ceil(100.0 / period_ns));
      host = new();
      mapper = new();
      sb = new(mapper);
      ring = new();
      tap = new();
      noisy = 1;
      next_cid = 16'($urandom);
      cycle = 0;
      rst_hold = 0;
      rst_level = 0;
      cmd_ready_level = 0;
      core_ready = 0;
      release_cycle = 0;
      ready_rise_cycle = 0;
      reset_to_ready_worst = 0;
      ready_overdue = 0;
      cpl_ready_permille = 1000;
      cpl_hold = 0;
      map_ready_permille = 1000;
      map_hold = 0;
      ready_low_cycles = 0;
      bist_window = 0;
      bist_update_edge = 0;
      bist_fall_cycle = -1;
      bist_end_cycle = -1;
      bist_low_run = 0;
      bist_runs_seen = 0;
      bist_fall_ns = 0.0;
      bist_end_ns = 0.0;
      clk_rise_ns = 0.0;
      clk_fall_ns = 0.0;
      test_mode_level = 0;
      scan_en_level = 0;
      scan_window = 0;
      scan_shifting = 0;
      scan_out_changes = 0;
      ring_rst_hold = 0;
      ring_rst_level = 0;
      trst_level = 0;
      trst_fell = 1;
      tck_run = (test != "tap");
      tms_forced = 0;
      tms_value = 1;
      ring_clk_run = 1;
    endfunction

    // PINS DRIVEN BY THE MODULE
    function void set_trst(bit level);
      trst_level = level;
      -> drive_change;
    endfunction

    function void set_tck(bit run);
      tck_run = run;
      -> drive_change;
    endfunction

    function void force_tms(bit value);
      tms_forced = 1;
      tms_value = value;
      -> drive_change;
    endfunction

    function void set_ring_clock(bit run);
      ring_clk_run = run;
      -> drive_change;
    endfunction

    function void set_test_pins(bit test_mode, bit scan_en);
      test_mode_level = test_mode;
      scan_en_level = scan_en;
      -> drive_change;
    endfunction

    // KEYS
    function kv_key make_key(int length, key_t key);
      kv_key k;
      k.length = length;
      k.key = mask_key(key, length);
      k.name = key_name(length, key);
      k.index = key_index(length, key);
      k.signature = key_signature(length, key);
      return k;
    endfunction

    // Short keys have few values, so every key handed out is new to the run
    function kv_key unused_key(kv_key k);
      if (issued.exists(k.name)) begin
        return make_key(16, random_key());
      end
      issued[k.name] = 1;
      return k;
    endfunction

    function kv_key fresh_key(int length = 0);
      kv_key k;
      for (int attempt = 0; attempt < 8; attempt++) begin
        k = make_key(length > 0 ? length : $urandom_range(1, 16), random_key());
        if (!issued.exists(k.name)) begin
          break;
        end
      end
      return unused_key(k);
    endfunction

    function kv_key prefixed_key(bit [7:0] first, int length = 0);
      key_t k;
      kv_key result;
      for (int attempt = 0; attempt < 8; attempt++) begin
        k = random_key();
        k[7:0] = first;
        result = make_key(length > 0 ? length : $urandom_range(2, 16), k);
        if (!issued.exists(result.name)) begin
          break;
        end
      end
      issued[result.name] = 1;
      return result;
    endfunction

    // A new key of a given slice whose set lies in first_set..last_set, with
    // a given first byte when prefix is 0 to 255
    function kv_key placed_key(int slice, int first_set = 0, int last_set = 255, int prefix = -1);
      key_t k;
      kv_key result;
      forever begin
        k = random_key();
        if (prefix >= 0) begin
          k[7:0] = 8'(prefix);
        end
        result = make_key((prefix >= 0) ? $urandom_range(2, 16) : $urandom_range(1, 16), k);
        if (result.index % 4 == slice && result.index / 4 >= first_set && result.index / 4 <= last_set &&
            !issued.exists(result.name)) begin
          break;
        end
      end
      issued[result.name] = 1;
      return result;
    endfunction

    // Random keys bucketed by set, and pairs of different keys that share a signature
    task build_buckets(int count);
      kv_key k;
      kv_key by_signature[int];
      for (int s = 0; s < SETS; s++) begin
        bucket[s].delete();
        bucket_taken[s] = 0;
      end
      twins.delete();
      for (int i = 0; i < count; i++) begin
        k = fresh_key(($urandom_range(0, 3) == 0) ? $urandom_range(1, 15) : 16);
        bucket[k.index].push_back(k);
        if (by_signature.exists(int'(k.signature))) begin
          if (by_signature[int'(k.signature)].name != k.name) begin
            twins.push_back(by_signature[int'(k.signature)]);
            twins.push_back(k);
            by_signature.delete(int'(k.signature));
          end
        end else begin
          by_signature[int'(k.signature)] = k;
        end
      end
    endtask

    function bit take_group(int need, ref kv_key group[$], input int slice = -1, input int first_set = 0);
      group.delete();
      for (int s = 4 * first_set; s < SETS; s++) begin
        if (!bucket_taken[s] && bucket[s].size() >= need && (slice < 0 || s % 4 == slice)) begin
          bucket_taken[s] = 1;
          for (int i = 0; i < need; i++) begin
            group.push_back(bucket[s][i]);
          end
          return 1;
        end
      end
      kve_log::error($sformatf("bench could not find a set with %0d keys", need));
      return 0;
    endfunction

    // ENTRIES
    function kv_entry entry(bit [7:0] opcode, kv_key k, bit [15:0] max_count = 16'hFFFF);
      kv_entry e;
      e = make_entry(opcode, next_cid, k.length, k.key, $urandom, max_count, noisy);
      next_cid++;
      return e;
    endfunction

    function kv_entry raw_entry(bit [7:0] opcode, int length, key_t key, bit [15:0] max_count = 16'hFFFF);
      kv_entry e;
      e = make_entry(opcode, next_cid, length, key, $urandom, max_count, noisy);
      next_cid++;
      return e;
    endfunction

    function kv_entry framing_entry(int beats);
      kv_entry e;
      e = make_framing_error(next_cid, beats);
      next_cid++;
      return e;
    endfunction

    function bit key_busy(string name, bit [21:0] signature);
      foreach (host.pending[i]) begin
        if (host.pending[i].is_tracked() && (host.pending[i].name == name || host.pending[i].signature == signature)) begin
          return 1;
        end
      end
      if (host.current != null) begin
        if (host.current.is_tracked() && (host.current.name == name || host.current.signature == signature)) begin
          return 1;
        end
      end
      foreach (sb.outstanding[i]) begin
        if (sb.outstanding[i].is_tracked() && (sb.outstanding[i].name == name || sb.outstanding[i].signature == signature)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // First rising edge of clk at or after time t
    function longint edge_after(realtime t);
      real x;
      x = (t * 1000.0 - real'(clk_low_ps)) / real'(period_ps);
      return longint'($ceil(x));
    endfunction

    // WAITING
    task tick(int n = 1);
      repeat (n) @(core_tick);
    endtask

    task ring_tick_wait(int n = 1);
      repeat (n) @(ring_tick);
    endtask

    task tap_tick_wait(int n = 1);
      repeat (n) @(tap_tick);
    endtask

    task send(kv_entry e);
      host.pending.push_back(e);
    endtask

    task wait_entry(kv_entry e, int limit = 20000);
      int t;
      t = 0;
      while (!e.completed && !e.dropped) begin
        @(core_tick);
        t++;
        if (t > limit) begin
          kve_log::error($sformatf("no completion after %0d cycles for %s (accepted %0d, request %0d, response %0d)",
                                   limit, e.describe(), e.accepted, e.request_seen, e.response_seen));
          break;
        end
      end
    endtask

    task run_entry(kv_entry e, int gap = 32);
      send(e);
      wait_entry(e);
      tick(gap);
    endtask

    task wait_quiet(int limit = 20000);
      int t;
      t = 0;
      while (host.busy() || !sb.idle() || !mapper.idle()) begin
        @(core_tick);
        t++;
        if (t > limit) begin
          kve_log::error($sformatf("traffic did not drain in %0d cycles: host %0d queued, %0d outstanding, mapper %0d waiting",
                                   limit, host.pending.size(), sb.outstanding.size(), mapper.outstanding()));
          foreach (sb.outstanding[i]) begin
            if (i < 8) begin
              kve_log::note($sformatf("outstanding %s request %0d response %0d records %0d", sb.outstanding[i].describe(),
                                      sb.outstanding[i].request_seen, sb.outstanding[i].response_seen, sb.outstanding[i].records));
            end
          end
          break;
        end
      end
      tick(4);
    endtask

    task wait_core_ready(int limit = 2000);
      int t;
      t = 0;
      while (!(rst_level === 1'b1 && core_ready)) begin
        @(core_tick);
        t++;
        if (t > limit) begin
          kve_log::error("core did not become ready");
          break;
        end
      end
    endtask

    // Core reset pulse of the minimum length unless told otherwise
    task core_reset_pulse(int cycles = 0);
      rst_hold = (cycles > 0) ? cycles : rst_cycles;
      while (rst_level !== 1'b0) begin
        @(core_tick);
      end
      while (rst_level !== 1'b1) begin
        @(core_tick);
      end
      wait_core_ready();
    endtask

    // RING ACCESS
    function ring_frame frame7(bit read, bit [7:0] address, bit [31:0] data, bit [6:0] node = NODE_ID);
      ring_frame f;
      f = new();
      f.bytes.push_back({read, node});
      f.bytes.push_back(address);
      f.bytes.push_back(data[7:0]);
      f.bytes.push_back(data[15:8]);
      f.bytes.push_back(data[23:16]);
      f.bytes.push_back(data[31:24]);
      f.bytes.push_back(8'h00);
      return f;
    endfunction

    task ring_send(ring_frame f, int limit = 400);
      int t;
      ring.txq.push_back(f);
      t = 0;
      while (!f.done) begin
        @(ring_tick);
        t++;
        if (t > limit) begin
          kve_log::error($sformatf("ring frame %s never came back", bytes_text(f.bytes)));
          f.done = 1;
          f.lost = 1;
          break;
        end
      end
    endtask

    task ring_read(bit [7:0] address, output bit [31:0] data, output bit ok);
      ring_frame f;
      f = frame7(1, address, $urandom);
      ring_send(f);
      ok = f.answered();
      data = ok ? f.data() : 32'h0;
      if (!ok && !f.tolerant) begin
        kve_log::error($sformatf("ring read of register %02h not answered", address));
      end
    endtask

    task ring_write(bit [7:0] address, bit [31:0] data, output int refusals);
      ring_frame f;
      refusals = 0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        f = frame7(0, address, data);
        ring_send(f);
        if (f.answered()) begin
          return;
        end
        if (f.refused()) begin
          refusals++;
        end
        ring_tick_wait($urandom_range(2, 9));
      end
      kve_log::error($sformatf("ring write of %08h to %02h never accepted (%0d refusals)", data, address, refusals));
    endtask

    task ring_put(bit [7:0] address, bit [31:0] data);
      int refusals;
      ring_write(address, data, refusals);
    endtask

    task ring_settle();
      ring_tick_wait(80);
    endtask

    task ring_expect(bit [7:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF, string what = "");
      bit [31:0] data;
      bit ok;
      ring_read(address, data, ok);
      if (ok && ((data ^ value) & mask) != 0) begin
        kve_log::error($sformatf("register %02h reads %08h, expected %08h (mask %08h) %s", address, data, value, mask, what));
      end
    endtask

    task set_fill_enable(bit enable);
      ring_put(REG_CONTROL, {31'h0, enable});
      ring_settle();
      ring_expect(REG_CONTROL, {31'h0, enable}, 32'h1, "after a CONTROL write");
      sb.fill_enable = enable;
    endtask

    task check_counters(string what);
      ring_settle();
      ring_expect(REG_COMMAND_COUNT, 32'(sb.command_count), 32'hFFFF_FFFF, what);
      ring_expect(REG_HIT_COUNT, 32'(sb.hit_count), 32'hFFFF_FFFF, what);
      ring_expect(REG_MISS_COUNT, 32'(sb.miss_count), 32'hFFFF_FFFF, what);
    endtask

    // TAP ACCESS
    task tap_wait(int limit = 4000);
      int t;
      t = 0;
      do begin
        @(tap_tick);
        t++;
        if (t > limit) begin
          kve_log::error("TAP operations did not finish");
          break;
        end
      end while (!tap.idle());
    endtask

    task tap_to_idle();
      if (tap.state == TLR) begin
        tap.push(0, 0, 0);
      end
    endtask

    task tap_ir(bit [3:0] code);
      tap.aborted = 0;
      tap_to_idle();
      tap.captured.delete();
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < 4; i++) begin
        tap.push(i == 3, code[i], 1);
      end
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      if (tap.captured.size() == 4 && !tap.aborted) begin
        if (!(tap.captured[0] == 1 && tap.captured[1] == 0 && tap.captured[2] == 0 && tap.captured[3] == 0)) begin
          kve_log::error($sformatf("instruction register captured %b%b%b%b, expected 0001", tap.captured[3], tap.captured[2],
                                   tap.captured[1], tap.captured[0]));
        end
      end
    endtask

    task tap_dr(int n, bit [63:0] value, output bit [63:0] result, input bit pause = 0);
      tap.aborted = 0;
      tap_to_idle();
      tap.captured.delete();
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < n; i++) begin
        if (pause && i == n / 2) begin
          // Exit1-DR, Pause-DR twice, Exit2-DR, back to Shift-DR
          tap.push(1, value[i], 1);
          tap.push(0, 0, 0);
          tap.push(0, 0, 0);
          tap.push(1, 0, 0);
          tap.push(0, 0, 0);
        end else begin
          tap.push(i == n - 1, value[i], 1);
        end
      end
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      result = '0;
      foreach (tap.captured[i]) begin
        if (i < 64) begin
          result[i] = tap.captured[i];
        end
      end
    endtask

    task tap_select(bit [3:0] code);
      if (tap.instruction != code || tap.state == TLR) begin
        tap_ir(code);
      end
    endtask

    task read_idcode(string what);
      bit [63:0] r;
      tap_dr(32, 64'h0, r);
      if (r[31:0] != IDCODE) begin
        kve_log::error($sformatf("IDCODE %08h, expected %08h %s", r[31:0], IDCODE, what));
      end
    endtask

    task mbist_status(output bit [31:0] status);
      bit [63:0] r;
      tap_select(IR_MBIST_STATUS);
      tap_dr(32, {$urandom, $urandom}, r);
      status = r[31:0];
    endtask

    task scan_cfg(bit [1:0] value, output bit [1:0] previous);
      bit [63:0] r;
      tap_select(IR_SCAN_CFG);
      tap_dr(2, {62'h0, value}, r);
      previous = r[1:0];
    endtask

    // Starts the MBIST_CTRL write and returns the time of its Update-DR edge
    task bist_request_start(bit value, output realtime update_time);
      tap_select(IR_MBIST_CTRL);
      @(tap_tick);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      tap.push(1, value, 1);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      update_time = tap.last_negedge + 6.0 * TCK_PERIOD_NS;
      if (value) begin
        bist_update_edge = edge_after(update_time);
        bist_fall_cycle = -1;
        bist_end_cycle = -1;
        bist_low_run = 0;
        bist_window = 1;
      end
    endtask

    // Waits for the cmd_ready fall of a requested run and for its end
    task bist_wait_end(int limit = 60000);
      int t;
      t = 0;
      while (bist_end_cycle < 0 && t < limit) begin
        @(core_tick);
        t++;
      end
      if (bist_end_cycle < 0) begin
        kve_log::error($sformatf("BIST run did not end within %0d cycles (cmd_ready fell at %0d)", limit, bist_fall_cycle));
      end
    endtask

    task bist_expect_status(bit [31:0] expected, string what);
      bit [31:0] status;
      tap_tick_wait(20);
      mbist_status(status);
      if (status != expected) begin
        kve_log::error($sformatf("MBIST_STATUS %08h, expected %08h %s", status, expected, what));
      end
    endtask

    // A whole run requested through the TAP, without traffic
    task bist_run(bit [31:0] expected, string what);
      realtime t_update;
      bist_request_start(1, t_update);
      tap_wait();
      bist_wait_end();
      bist_expect_status(expected, what);
      bist_window = 0;
    endtask

    // TESTS
    task run_test();
      kve_log::phase = test;
      case (test)
        "workload": test_workload();
        "latency": test_latency();
        "ordering": test_ordering();
        "lists": test_lists();
        "errors": test_errors();
        "backpressure": test_backpressure();
        "resets": test_resets();
        "crossings": test_crossings();
        "ring": test_ring();
        "tap": test_tap();
        "bist": test_bist();
        "bist_stuck": test_bist_stuck();
        "bist_power": test_bist_power();
        "scan_shift_power": test_scan_shift_power();
        default: kve_log::error($sformatf("unknown test %s", test));
      endcase
    endtask

    task preload(kv_key k);
      mapper.preload(k.length, k.key);
      sb.truth[k.name] = mapper.flash[k.name];
    endtask

    task expect_lookup(kv_key k, int hit, bit [7:0] opcode = OP_RETRIEVE);
      kv_entry e;
      e = entry(opcode, k);
      e.predict = hit;
      run_entry(e, 24);
    endtask

    // A store, retrieve or exist on a key that no entry in flight uses
    function kv_entry traffic_entry(ref kv_key warm[$], input int store_percent = 35);
      kv_key k;
      int r;
      bit [7:0] opcode;
      bit fresh;
      opcode = OP_RETRIEVE;
      fresh = 0;
      for (int attempt = 0; attempt < 50; attempt++) begin
        r = $urandom_range(0, 99);
        if (r < store_percent) begin
          opcode = OP_STORE;
          fresh = $urandom_range(0, 1);
        end else begin
          opcode = ($urandom_range(0, 99) < 62) ? OP_RETRIEVE : OP_EXIST;
          fresh = ($urandom_range(0, 9) == 0);
        end
        k = (fresh || warm.size() == 0) ? fresh_key() : warm[$urandom_range(0, warm.size() - 1)];
        if (!key_busy(k.name, k.signature)) begin
          break;
        end
      end
      if (fresh && opcode == OP_STORE) begin
        warm.push_back(k);
      end
      return entry(opcode, k);
    endfunction

    function kv_entry malformed_entry();
      int r;
      int beat_counts[6] = '{1, 2, 3, 5, 6, 9};
      bit [7:0] opcodes[4] = '{OP_STORE, OP_RETRIEVE, OP_EXIST, OP_LIST};
      int lengths[3] = '{0, 17, 200};
      r = $urandom_range(0, 2);
      if (r == 0) begin
        return framing_entry(beat_counts[$urandom_range(0, 5)]);
      end else if (r == 1) begin
        return raw_entry(8'h20 + 8'($urandom_range(0, 200)), $urandom_range(1, 16), random_key());
      end
      return raw_entry(opcodes[$urandom_range(0, 3)], lengths[$urandom_range(0, 2)], random_key());
    endfunction

    task feed(kv_entry e, int depth = 6);
      while (host.pending.size() >= depth) begin
        @(core_tick);
      end
      send(e);
    endtask

    task warm_pool(ref kv_key warm[$], input int count);
      kv_key k;
      for (int i = 0; i < count; i++) begin
        k = fresh_key();
        preload(k);
        warm.push_back(k);
      end
    endtask

    // WORKLOAD
    task test_workload();
      kv_key warm[$];
      kv_key cold[$];
      kv_key k;
      kv_entry e;
      int mixed;
      int misses;
      real per_command;
      mixed = 1200;
      misses = 1000;
      void'($value$plusargs("entries=%d", mixed));
      warm_pool(warm, 1500);
      warm_pool(cold, misses);
      mapper.latency_min = 1;
      mapper.latency_max = 96;
      mapper.latency_fixed_permille = 150;
      mapper.error_permille = 5;
      host.idle_noise = 0;
      host.reset_stats();

      // mixed traffic, then retrieve and exist misses at a latency of 96
      for (int i = 0; i < mixed + misses; i++) begin
        if (i < mixed) begin
          e = traffic_entry(warm);
        end else begin
          k = cold.pop_front();
          e = entry(($urandom_range(0, 2) == 0) ? OP_EXIST : OP_RETRIEVE, k);
          e.force_latency = 96;
          e.predict = 0;
        end
        feed(e);
      end
      wait_quiet(40000);

      per_command = real'(host.last_accept - host.first_accept) / real'(host.sent_entries - 1);
      $display("FIGURE cycles_per_command %0.3f", per_command);
      kve_log::note($sformatf("%0d entries, %0d refused cycles, longest mapping latency %0d, %0d hits, %0d misses",
                              host.sent_entries, host.stall_cycles, mapper.longest_latency, sb.hits, sb.misses));
      if (host.sent_entries < 2000) begin
        kve_log::error($sformatf("workload sent only %0d entries", host.sent_entries));
      end
      if (per_command > 4.0) begin
        kve_log::error($sformatf("intake rate %0.3f cycles per entry, specified one entry every 4 cycles", per_command));
      end
      check_counters("after the workload");
    endtask

    // LATENCY
    task test_latency();
      kv_key keys[$];
      kv_key k;
      kv_entry e;
      for (int i = 0; i < 24; i++) begin
        keys.push_back(fresh_key());
      end
      foreach (keys[i]) begin
        run_entry(entry(OP_STORE, keys[i]), 8);
      end
      wait_quiet();
      tick(64);
      foreach (keys[i]) begin
        e = entry(OP_RETRIEVE, keys[i]);
        e.predict = 1;
        run_entry(e, 40);
      end
      for (int i = 0; i < 8; i++) begin
        e = entry(OP_EXIST, keys[i]);
        e.predict = 1;
        run_entry(e, 40);
      end
      for (int i = 0; i < 4; i++) begin
        k = fresh_key();
        preload(k);
        e = entry(OP_RETRIEVE, k);
        e.predict = 0;
        run_entry(e, 40);
        kve_log::note($sformatf("retrieve miss: %0d cycles from beat 3 to completion", e.complete_cycle - e.accept_cycle));
      end
      $display("FIGURE hit_latency_cycles %0d", sb.retrieve_hit_latency_max);
      if (sb.hit_latency_samples < 24) begin
        kve_log::error($sformatf("only %0d retrieve hits measured", sb.hit_latency_samples));
      end
      if (sb.retrieve_hit_latency_max > 16) begin
        kve_log::error($sformatf("retrieve hit took %0d cycles, specified at most 16", sb.retrieve_hit_latency_max));
      end
    endtask

    // ORDERING
    task test_ordering();
      build_buckets(12288);
      ordering_sequential();
      ordering_store_update();
      ordering_lru();
      ordering_chains();
      ordering_twins();
      ordering_retire_race();
      ordering_fill_race();
      ordering_two_fills();
      ordering_victim_ways();
      ordering_refill();
    endtask

    // Random commands one at a time on 18 keys in three sets, every hit or
    // miss predicted by the cache model
    task ordering_sequential();
      kv_key group[$];
      kv_key pool[$];
      kv_key k;
      kv_entry e;
      int r;
      bit [7:0] opcode;
      kve_log::phase = "ordering/sequential";
      sb.predict_all = 1;
      for (int g = 0; g < 3; g++) begin
        void'(take_group(6, group));
        foreach (group[i]) begin
          pool.push_back(group[i]);
        end
      end
      foreach (pool[i]) begin
        if (i % 2 == 0) begin
          preload(pool[i]);
        end
      end
      for (int i = 0; i < 150; i++) begin
        if (i == 50) begin
          set_fill_enable(0);
        end
        if (i == 90) begin
          set_fill_enable(1);
        end
        k = pool[$urandom_range(0, pool.size() - 1)];
        r = $urandom_range(0, 99);
        opcode = (r < 30) ? OP_STORE : (r < 70) ? OP_RETRIEVE : OP_EXIST;
        e = entry(opcode, k);
        if ($urandom_range(0, 11) == 0) begin
          e.force_status = $urandom_range(2, 3);
        end
        run_entry(e, 32);
      end
    endtask

    // A store taken with FILL_ENABLE clear must still replace the location of
    // a cached copy, or a later retrieve hits on the old one
    task ordering_store_update();
      kv_key g[$];
      kv_entry e;
      kve_log::phase = "ordering/store-update";
      sb.predict_all = 1;
      void'(take_group(5, g));

      // store, hit, FILL_ENABLE clear, store again, hit at the second location
      run_entry(entry(OP_STORE, g[0]));
      expect_lookup(g[0], 1);
      set_fill_enable(0);
      run_entry(entry(OP_STORE, g[0]));
      expect_lookup(g[0], 1);
      expect_lookup(g[0], 1, OP_EXIST);

      // a failed store changes nothing
      e = entry(OP_STORE, g[0]);
      e.force_status = 2;
      run_entry(e);
      expect_lookup(g[0], 1);

      // stores of new keys fill the set and then evict
      for (int i = 1; i < 5; i++) begin
        run_entry(entry(OP_STORE, g[i]));
        expect_lookup(g[i], 1);
      end
      expect_lookup(g[0], 0);
      expect_lookup(g[0], 0);

      // a store straight behind a hit on its key, and a retrieve straight behind the store
      e = entry(OP_RETRIEVE, g[2]);
      e.predict = 1;
      send(e);
      send(entry(OP_STORE, g[2]));
      e = entry(OP_RETRIEVE, g[2]);
      e.predict = 1;
      send(e);
      wait_quiet();
      expect_lookup(g[2], 1, OP_EXIST);
      set_fill_enable(1);
    endtask

    // A second same-signature command swept one cycle at a time across the
    // retirement of the first, so that one of its allocations meets the retire cycle
    task ordering_retire_race();
      kv_key a;
      kv_key b;
      kv_entry first;
      kv_entry second;
      longint t_response;
      int t;
      kve_log::phase = "ordering/retire-race";
      sb.predict_all = 0;
      tally["retire lead min"] = 1000;
      tally["retire lead max"] = -1000;
      for (int step = 0; step < 60; step++) begin
        if (step % 3 == 1 && twins.size() >= 2) begin
          a = twins[(step / 3) % (twins.size() / 2) * 2];
          b = twins[(step / 3) % (twins.size() / 2) * 2 + 1];
        end else begin
          a = fresh_key();
          b = a;
        end

        // a failed store retires on its completion, a stored key after its fill
        first = entry(OP_STORE, a);
        first.force_latency = 20;
        if (step % 3 != 2) begin
          first.force_status = 2 + (step % 2);
        end
        send(first);
        t = 0;
        while (!first.request_seen && t < 2000) begin
          @(core_tick);
          t++;
        end
        t_response = first.request_cycle + 20;
        second = entry((step % 3 == 0) ? OP_STORE : OP_RETRIEVE, b);
        if (step % 3 == 2) begin
          second.predict = 1;
        end
        second.start_cycle = t_response + (step / 3) - 12 - 3;
        send(second);
        wait_entry(first);
        wait_entry(second);
        if (first.completed && second.completed) begin
          tally["retire lead"] = int'(second.accept_cycle - first.complete_cycle);
          if (tally["retire lead"] < tally["retire lead min"]) begin
            tally["retire lead min"] = tally["retire lead"];
          end
          if (tally["retire lead"] > tally["retire lead max"]) begin
            tally["retire lead max"] = tally["retire lead"];
          end
        end
        wait_quiet();
        tick(8);
      end
      kve_log::note($sformatf("retire race: second entry accepted from %0d to %0d cycles after the first completed",
                              tally["retire lead min"], tally["retire lead max"]));
      if (tally["retire lead min"] > -8 || tally["retire lead max"] < 2) begin
        kve_log::error($sformatf("retire race swept only %0d to %0d cycles around the first completion",
                                 tally["retire lead min"], tally["retire lead max"]));
      end
    endtask

    // Replacement order in one set, predicted by hand and by the model
    task ordering_lru();
      kv_key g[$];
      kv_entry e;
      int keys[18] = '{0, 1, 2, 3, 0, 2, 4, 1, 3, 2, 4, 0, 1, 3, 2, 4, 2, 0};
      int hits[18] = '{0, 0, 0, 0, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, -1, 0, 1, 0};
      int model;
      kve_log::phase = "ordering/lru";
      sb.predict_all = 0;
      // once in every slice, since each slice keeps its own ages
      for (int slice = 0; slice < 4; slice++) begin
        void'(take_group(5, g, slice));
        foreach (g[i]) begin
          preload(g[i]);
        end
        for (int i = 0; i < 18; i++) begin
          if (hits[i] < 0) begin
            e = entry(OP_STORE, g[keys[i]]);
          end else begin
            e = entry((i >= 12 && i < 14) ? OP_EXIST : OP_RETRIEVE, g[keys[i]]);
            e.predict = hits[i];
            model = (sb.cache.find(g[keys[i]].length, g[keys[i]].key) >= 0);
            if (model != hits[i]) begin
              kve_log::error($sformatf("bench cache model predicts %0d at step %0d of the replacement sequence in slice %0d",
                                       model, i, slice));
            end
          end
          run_entry(e, 32);
        end
      end
    endtask

    // Back-to-back chains on one key each: stores, failed stores, retrieves
    // and exists, in sets of their own
    task ordering_chains();
      kv_key keys[$];
      kv_key k;
      bit used[int];
      kv_entry e;
      bit [7:0] chain[10] = '{OP_STORE, OP_RETRIEVE, OP_STORE, OP_RETRIEVE, OP_EXIST, OP_STORE, OP_STORE, OP_RETRIEVE, OP_EXIST, OP_RETRIEVE};
      kve_log::phase = "ordering/chains";
      core_reset_pulse();
      sb.predict_all = 1;
      while (keys.size() < 16) begin
        k = fresh_key();
        if (!used.exists(k.index)) begin
          used[k.index] = 1;
          keys.push_back(k);
          if (keys.size() % 2 == 0) begin
            preload(k);
          end
        end
      end
      for (int position = 0; position < 10; position++) begin
        foreach (keys[i]) begin
          e = entry(chain[position], keys[i]);
          if (position == 2 || (position == 6 && i % 3 == 0)) begin
            e.force_status = 2 + (i % 2);
          end
          send(e);
        end
      end
      wait_quiet(40000);
    endtask

    // Different keys with one signature complete in acceptance order
    task ordering_twins();
      kv_key a;
      kv_key b;
      kv_entry e;
      int pairs;
      kve_log::phase = "ordering/signature";
      sb.predict_all = 0;
      pairs = twins.size() / 2;
      if (pairs < 3) begin
        kve_log::error($sformatf("bench found only %0d key pairs sharing a signature", pairs));
      end
      for (int p = 0; p < pairs && p < 6; p++) begin
        a = twins[2 * p];
        b = twins[2 * p + 1];
        preload(a);
        e = entry(OP_STORE, a);
        e.force_latency = 90;
        send(e);
        send(entry(OP_RETRIEVE, b));
        send(entry(OP_EXIST, a));
        send(entry(OP_STORE, b));
        send(entry(OP_RETRIEVE, b));
        send(entry(OP_RETRIEVE, a));
      end
      wait_quiet();
    endtask

    // Fills keys first..first+count-1 of every group into their sets, one key per round
    task fill_sets(ref kv_key all[$], input int per_group, input int first_group, input int groups,
                             input int first, input int count);
      kv_entry e;
      for (int j = first; j < first + count; j++) begin
        for (int g = first_group; g < first_group + groups; g++) begin
          e = entry(OP_RETRIEVE, all[g * per_group + j]);
          e.predict = 0;
          send(e);
        end
        wait_quiet();
        tick(24);
      end
    endtask

    // A fill of A evicts C while a lookup of C passes through the same set,
    // swept over their relative timing; C must never report A's location
    task ordering_fill_race();
      kv_key all[$];
      kv_key g[$];
      kv_entry a;
      kv_entry c;
      longint t_response;
      int offset;
      int groups;
      int t;
      kve_log::phase = "ordering/fill-race";
      core_reset_pulse();
      sb.predict_all = 0;
      groups = 33;
      for (int i = 0; i < groups; i++) begin
        void'(take_group(5, g));
        foreach (g[j]) begin
          all.push_back(g[j]);
          preload(g[j]);
        end
      end
      fill_sets(all, 5, 0, groups, 1, 4);
      tally["victim hits"] = 0;
      for (int i = 0; i < groups; i++) begin
        offset = i - 10;
        a = entry((i % 2 == 0) ? OP_RETRIEVE : OP_STORE, all[5 * i]);
        a.force_latency = 60;
        if (a.opcode != OP_STORE) begin
          a.predict = 0;
        end
        send(a);
        t = 0;
        while (!a.request_seen && t < 2000) begin
          @(core_tick);
          t++;
        end
        t_response = a.request_cycle + 60;
        c = entry((i % 3 == 0) ? OP_EXIST : OP_RETRIEVE, all[5 * i + 1]);
        c.start_cycle = t_response + offset - 3;
        send(c);
        wait_entry(a);
        wait_entry(c);
        wait_quiet();
        tick(32);
        if (c.seen_hit) begin
          tally["victim hits"]++;
        end
        // A, C, E and F stay cached whichever came first, and D was evicted
        expect_lookup(all[5 * i], 1);
        expect_lookup(all[5 * i + 1], 1);
        expect_lookup(all[5 * i + 3], 1);
        expect_lookup(all[5 * i + 4], 1);
        expect_lookup(all[5 * i + 2], 0);
      end
      kve_log::note($sformatf("fill race: the lookup of the victim hit in %0d of %0d offsets", tally["victim hits"], groups));
    endtask

    // The fill race again in slice 0, the slice level of the bench, with the
    // victim aged into each way in turn and the lookup 1 to 3 cycles behind
    // the fill, where its read misses the fill's write and only the forwarding
    // can drop the stale hit. The last 12 groups sit in sets 128 to 255, so
    // the history compares see set bit 7 at every distance.
    task ordering_victim_ways();
      kv_key all[$];
      kv_key g[$];
      kv_entry a;
      kv_entry c;
      longint t_response;
      int victim;
      int first_touched;
      int offset;
      int groups;
      int t;
      kve_log::phase = "ordering/victim-ways";
      core_reset_pulse();
      sb.predict_all = 0;
      groups = 28;
      for (int i = 0; i < groups; i++) begin
        void'(take_group(5, g, 0, (i < 16) ? 0 : 128));
        foreach (g[j]) begin
          all.push_back(g[j]);
          preload(g[j]);
        end
      end
      fill_sets(all, 5, 0, groups, 1, 4);

      // keys 1 to 4 sit in ways 0 to 3, and hits on the other three leave the victim oldest
      for (int i = 0; i < groups; i++) begin
        victim = 1 + i % 4;
        for (int k = 1; k <= 4; k++) begin
          if (k != victim) begin
            expect_lookup(all[5 * i + k], 1);
          end
        end
      end

      for (int i = 0; i < groups; i++) begin
        victim = 1 + i % 4;
        first_touched = (victim == 1) ? 2 : 1;
        offset = (i < 16) ? i / 4 - 1 : (i - 16) / 4;
        a = entry(OP_RETRIEVE, all[5 * i]);
        a.force_latency = 60;
        a.predict = 0;
        send(a);
        t = 0;
        while (!a.request_seen && t < 2000) begin
          @(core_tick);
          t++;
        end
        t_response = a.request_cycle + 60;
        c = entry((i % 3 == 0) ? OP_EXIST : OP_RETRIEVE, all[5 * i + victim]);
        c.start_cycle = t_response + offset - 3;
        send(c);
        wait_entry(a);
        wait_entry(c);
        wait_quiet();
        tick(32);

        // whichever came first, the victim is cached again and the next oldest key is gone
        for (int k = 0; k <= 4; k++) begin
          if (k != first_touched) begin
            expect_lookup(all[5 * i + k], 1);
          end
        end
        expect_lookup(all[5 * i + first_touched], 0);
      end
    endtask

    // Two fills into one set, their responses 0 to 5 cycles apart, into full,
    // half-full and empty sets
    task ordering_two_fills();
      kv_key all[$];
      kv_key g[$];
      kv_entry a;
      kv_entry b;
      int t;
      kve_log::phase = "ordering/two-fills";
      core_reset_pulse();
      sb.predict_all = 0;
      for (int i = 0; i < 12; i++) begin
        void'(take_group(6, g));
        foreach (g[j]) begin
          all.push_back(g[j]);
          preload(g[j]);
        end
      end
      fill_sets(all, 6, 0, 6, 2, 4);
      fill_sets(all, 6, 6, 2, 2, 2);
      for (int i = 0; i < 12; i++) begin
        a = entry(OP_RETRIEVE, all[6 * i]);
        b = entry((i % 2 == 0) ? OP_RETRIEVE : OP_STORE, all[6 * i + 1]);
        a.predict = 0;
        if (b.opcode != OP_STORE) begin
          b.predict = 0;
        end
        a.hold_response = 1;
        b.hold_response = 1;
        a.force_latency = 1;
        b.force_latency = 1;
        send(a);
        send(b);
        t = 0;
        while (!(a.request_seen && b.request_seen) && t < 2000) begin
          @(core_tick);
          t++;
        end
        tick(4);
        a.hold_response = 0;
        tick(i < 6 ? i : (i < 8 ? 0 : i - 8));
        b.hold_response = 0;
        wait_entry(a);
        wait_entry(b);
        wait_quiet();
        tick(32);
        expect_lookup(all[6 * i], 1);
        expect_lookup(all[6 * i + 1], 1);
        if (i < 6) begin
          expect_lookup(all[6 * i + 4], 1);
          expect_lookup(all[6 * i + 5], 1);
          expect_lookup(all[6 * i + 2], 0);
          expect_lookup(all[6 * i + 3], 0);
        end else if (i < 8) begin
          expect_lookup(all[6 * i + 2], 1);
          expect_lookup(all[6 * i + 3], 1);
        end else begin
          // an empty set: each key reported once, at its own location
          list_exact(all[6 * i].length, all[6 * i].key, 16'hFFFF);
          list_exact(all[6 * i + 1].length, all[6 * i + 1].key, 16'hFFFF);
        end
      end
    endtask

    // A retrieve of the key that a miss is filling, sent straight behind it so
    // that its lookup reaches the slice as soon as the tracker lets it
    task ordering_refill();
      kv_key k;
      kv_entry first;
      kv_entry second;
      kve_log::phase = "ordering/refill";
      sb.predict_all = 0;
      for (int i = 0; i < 12; i++) begin
        k = fresh_key();
        if (i % 2 == 0) begin
          preload(k);
          first = entry(OP_RETRIEVE, k);
          first.predict = 0;
        end else begin
          first = entry(OP_STORE, k);
        end
        first.force_latency = 1 + i;
        second = entry((i % 4 == 1) ? OP_EXIST : OP_RETRIEVE, k);
        second.predict = 1;
        send(first);
        send(second);
        wait_quiet();
      end
    endtask

    // LISTS
    function kv_entry list_entry(int length, key_t prefix, bit [15:0] max_count, bit exact);
      kv_entry e;
      key_t noisy_prefix;
      noisy_prefix = random_key();
      for (int i = 0; i < length && i < 16; i++) begin
        noisy_prefix[8*i +: 8] = prefix[8*i +: 8];
      end
      e = raw_entry(OP_LIST, length, noisy_prefix, max_count);
      e.exact_list = exact;
      return e;
    endfunction

    task list_exact(int length, key_t prefix, bit [15:0] max_count);
      kv_entry e;
      e = list_entry(length, prefix, max_count, 1);
      run_entry(e, 16);
      kve_log::note($sformatf("list %0d:%0h max %0d: %0d records of %0d cached", length, mask_key(prefix, length),
                              max_count, e.records, e.list_required.size()));
    endtask

    task test_lists();
      kv_key p_keys[$];
      kv_key q_keys[$];
      kv_key k;
      kv_entry e;
      kv_entry lists[$];
      kv_entry after[$];
      kv_entry traffic[$];
      kv_key traffic_keys[$];
      bit protected_set[int];
      string required[string];
      string optional[string];
      longint stall;
      key_t full;
      kv_key full_set[$];

      // keys beginning 3C (some 3C 7E), one 3C 00 of two bytes, others beginning C3
      sb.predict_all = 1;
      p_keys.push_back(make_key(1, 128'h3C));
      p_keys.push_back(make_key(2, 128'h003C));
      for (int i = 0; i < 16; i++) begin
        p_keys.push_back(prefixed_key(8'h3C));
      end
      for (int i = 0; i < 8; i++) begin
        k = prefixed_key(8'h3C, $urandom_range(3, 16));
        k.key[15:8] = 8'h7E;
        p_keys.push_back(make_key(k.length, k.key));
      end
      p_keys.push_back(prefixed_key(8'h3C, 16));
      for (int i = 0; i < 8; i++) begin
        q_keys.push_back(prefixed_key(8'hC3));
      end
      foreach (p_keys[i]) begin
        send(entry(OP_STORE, p_keys[i]));
      end
      foreach (q_keys[i]) begin
        send(entry(OP_STORE, q_keys[i]));
      end
      wait_quiet();
      tick(32);

      // one at a time, each record set exact
      kve_log::phase = "lists/exact";
      list_exact(1, 128'h3C, 16'hFFFF);
      list_exact(2, 128'h7E3C, 16'hFFFF);
      full = p_keys[p_keys.size() - 1].key;
      list_exact(16, full, 16'hFFFF);
      list_exact(1, 128'h5A, 16'hFFFF);
      list_exact(1, 128'h3C, 16'd0);
      list_exact(1, 128'h3C, 16'd5);
      list_exact(3, 128'h00003C, 16'hFFFF);
      list_exact(1, 128'hC3, 16'd3);
      list_exact(1, 128'hC3, 16'd8);
      cpl_ready_permille = 550;
      list_exact(1, 128'h3C, 16'hFFFF);
      list_exact(2, 128'h7E3C, 16'd7);
      cpl_ready_permille = 1000;

      // a full set in every slice, listed by the first byte of each way's key,
      // so every way's compare sees key bytes beyond a short prefix
      kve_log::phase = "lists/full-sets";
      build_buckets(4096);
      // Keep the full sets off the sets of the keys stored above. Four stores
      // evict what a set held, and lists/33 retrieves the C3 keys as hits.
      foreach (p_keys[i]) begin
        bucket_taken[p_keys[i].index] = 1;
      end
      foreach (q_keys[i]) begin
        bucket_taken[q_keys[i].index] = 1;
      end
      for (int slice = 0; slice < 4; slice++) begin
        void'(take_group(4, full_set, slice));
        foreach (full_set[i]) begin
          run_entry(entry(OP_STORE, full_set[i]), 16);
        end
        foreach (full_set[i]) begin
          list_exact(1, full_set[i].key, 16'hFFFF);
        end
      end

      // 33 lists, the last one waits for a context, then retrieves
      kve_log::phase = "lists/33";
      sb.first_list_close = -1;
      for (int i = 0; i < 33; i++) begin
        e = list_entry(1, 128'h3C, 16'hFFFF, 1);
        lists.push_back(e);
        send(e);
      end
      for (int i = 0; i < 8; i++) begin
        if (i % 2 == 0) begin
          e = entry(OP_RETRIEVE, q_keys[i]);
          e.predict = 1;
        end else begin
          e = entry(OP_EXIST, fresh_key());
          e.predict = 0;
        end
        after.push_back(e);
        send(e);
      end
      wait_quiet(120000);
      stall = after[0].first_cycle - lists[31].accept_cycle;
      kve_log::note($sformatf("33 lists: 32nd accepted at %0d, 33rd at %0d, first list closed at %0d, next entry started at %0d",
                              lists[31].accept_cycle, lists[32].accept_cycle, sb.first_list_close, after[0].first_cycle));
      if (stall < 64) begin
        kve_log::error($sformatf("intake after 33 lists resumed %0d cycles after the 32nd list, with no stall", stall));
      end
      if (after[0].first_cycle < sb.first_list_close - 32) begin
        kve_log::error($sformatf("intake resumed at %0d, before any list finished (first closing completion at %0d)",
                                 after[0].first_cycle, sb.first_list_close));
      end

      // lists during traffic: keys that stay cached are reported exactly once
      kve_log::phase = "lists/concurrent";
      sb.predict_all = 0;
      foreach (p_keys[i]) begin
        protected_set[p_keys[i].index] = 1;
      end
      foreach (q_keys[i]) begin
        protected_set[q_keys[i].index] = 1;
      end
      while (traffic_keys.size() < 80) begin
        k = ($urandom_range(0, 1) == 0) ? prefixed_key(8'h3C) : fresh_key();
        if (!protected_set.exists(k.index)) begin
          traffic_keys.push_back(k);
          if ($urandom_range(0, 1) == 0) begin
            preload(k);
          end
        end
      end
      required.delete();
      optional.delete();
      sb.cache.matching(1, 128'h3C, required, optional);
      for (int round = 0; round < 4; round++) begin
        e = list_entry(1, 128'h3C, 16'hFFFF, 0);
        foreach (p_keys[i]) begin
          if (required.exists(p_keys[i].name)) begin
            e.list_required[p_keys[i].name] = required[p_keys[i].name];
          end
        end
        send(e);
        for (int i = 0; i < 20; i++) begin
          k = traffic_keys[round * 20 + i];
          feed(entry(($urandom_range(0, 1) == 0) ? OP_STORE : OP_RETRIEVE, k));
        end
      end
      wait_quiet(60000);
      foreach (traffic_keys[i]) begin
        if (i % 4 == 0) begin
          send(entry(OP_EXIST, traffic_keys[i]));
        end
      end
      wait_quiet();
      lists_write_backs();
    endtask

    // A list walks while retrieves hit the oldest way of two sets of slice 0
    // at the full intake rate, so a meta write-back follows every hit and
    // holds some scans for a cycle at the head of the slice. Each of the
    // other 254 sets of slice 0 holds one listed key, so every scan answers
    // with a record ahead of its closing beat.
    task lists_write_backs();
      kv_key stream[$];
      kv_key listed[$];
      kv_key k;
      key_t bits;
      kv_entry list;
      bit taken[int];
      int stream_sets[2] = '{20, 150};
      int n;
      longint start;
      kve_log::phase = "lists/write-backs";
      core_reset_pulse();
      sb.predict_all = 1;
      foreach (stream_sets[g]) begin
        taken[stream_sets[g]] = 1;
        for (int i = 0; i < 4; i++) begin
          stream.push_back(placed_key(0, stream_sets[g], stream_sets[g], 8'hA5));
        end
      end
      while (taken.size() < 256) begin
        bits = random_key();
        bits[7:0] = 8'h5A;
        k = make_key($urandom_range(2, 16), bits);
        if (k.index % 4 == 0 && !taken.exists(k.index / 4) && !issued.exists(k.name)) begin
          taken[k.index / 4] = 1;
          issued[k.name] = 1;
          listed.push_back(k);
        end
      end
      foreach (stream[i]) begin
        run_entry(entry(OP_STORE, stream[i]), 4);
      end
      foreach (listed[i]) begin
        feed(entry(OP_STORE, listed[i]));
      end
      wait_quiet();

      // hits in way order, each on the oldest way of its set
      list = list_entry(1, 128'h5A, 16'hFFFF, 1);
      send(list);
      n = 0;
      start = cycle;
      while (!list.completed && cycle < start + 12000) begin
        if (host.pending.size() < 2) begin
          send(entry(OP_RETRIEVE, stream[4 * (n % 2) + (n / 2) % 4]));
          n++;
        end
        tick();
      end
      if (!list.completed) begin
        kve_log::error("list did not complete within 12000 cycles of retrieve hits");
      end
      wait_quiet();
      if (list.records != listed.size()) begin
        kve_log::error($sformatf("list during write-backs reported %0d of %0d keys", list.records, listed.size()));
      end
      kve_log::note($sformatf("%0d hits while the list walked", n));
    endtask

    // ERRORS
    task check_error_register(bit [1:0] expected, string what);
      ring_settle();
      ring_expect(REG_ERROR, {30'h0, expected}, 32'hFFFF_FFFF, what);
      if (expected != 0) begin
        ring_put(REG_ERROR, {30'h0, expected});
        ring_settle();
        ring_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, {what, ", after clearing"});
      end
      sb.malformed_flag = 0;
      sb.stale_flag = 0;
    endtask

    task malformed_followup(kv_entry bad);
      kv_key k;
      send(bad);
      k = fresh_key();
      send(entry(OP_STORE, k));
      send(entry(OP_RETRIEVE, k));
      send(entry(OP_EXIST, fresh_key()));
      wait_quiet();
    endtask

    task test_errors();
      int beat_counts[7] = '{1, 2, 3, 5, 6, 8, 11};
      bit [7:0] bad_opcodes[11] = '{8'h00, 8'h03, 8'h04, 8'h05, 8'h07, 8'h10, 8'h13, 8'h15, 8'h16, 8'h80, 8'hFF};
      int bad_lengths[4] = '{0, 17, 32, 255};
      bit [7:0] opcodes[4] = '{OP_STORE, OP_RETRIEVE, OP_EXIST, OP_LIST};
      kv_key warm[$];
      kv_entry e;

      // each malformed entry followed by good ones
      kve_log::phase = "errors/one-by-one";
      foreach (beat_counts[i]) begin
        malformed_followup(framing_entry(beat_counts[i]));
        if (i == 0) begin
          check_error_register(2'b10, "after a framing error");
        end
      end
      foreach (bad_opcodes[i]) begin
        malformed_followup(raw_entry(bad_opcodes[i], $urandom_range(0, 20), random_key()));
        if (i == 0) begin
          check_error_register(2'b10, "after an unknown opcode");
        end
      end
      foreach (opcodes[o]) begin
        foreach (bad_lengths[i]) begin
          malformed_followup(raw_entry(opcodes[o], bad_lengths[i], random_key()));
          if (o == 0 && i == 0) begin
            check_error_register(2'b10, "after a key length of 0");
          end
        end
      end
      check_error_register(2'b10, "after malformed entries");

      // malformed entries mixed into traffic, with mapping engine errors
      kve_log::phase = "errors/mixed";
      warm_pool(warm, 200);
      mapper.latency_max = 120;
      mapper.error_permille = 60;
      for (int i = 0; i < 320; i++) begin
        if ($urandom_range(0, 99) < 12) begin
          e = malformed_entry();
        end else if ($urandom_range(0, 99) < 3) begin
          e = list_entry(1, 128'($urandom_range(0, 255)), 16'($urandom_range(0, 4)), 0);
        end else begin
          e = traffic_entry(warm);
        end
        feed(e);
      end
      wait_quiet(40000);
      mapper.error_permille = 0;
      check_error_register(2'b10, "after mixed traffic");

      // stale and out-of-range mapping responses
      kve_log::phase = "errors/stale";
      mapper.inject_stale(IN_FLIGHT);
      tick(20);
      check_error_register(2'b01, $sformatf("after a response with tag %0d", IN_FLIGHT));
      mapper.inject_stale(3);
      tick(20);
      check_error_register(2'b01, "after a response for a tag that waits for nothing");
      mapper.inject_stale(IN_FLIGHT - 1);
      tick(20);
      check_error_register(2'b01, $sformatf("after a response for the top tag %0d, which waits for nothing", IN_FLIGHT - 1));
      for (int i = 0; i < 240; i++) begin
        feed(traffic_entry(warm));
        if (i % 40 == 20) begin
          mapper.inject_stale(IN_FLIGHT + $urandom_range(0, 63 - IN_FLIGHT));
        end
      end
      wait_quiet();
      check_error_register(2'b01, "after responses with tags out of range during traffic");

      // write-one-to-clear, bit by bit
      send(framing_entry(2));
      mapper.inject_stale(63);
      wait_quiet();
      ring_settle();
      ring_expect(REG_ERROR, 32'h3, 32'hFFFF_FFFF, "with both error flags set");
      ring_put(REG_ERROR, 32'h0);
      ring_settle();
      ring_expect(REG_ERROR, 32'h3, 32'hFFFF_FFFF, "after writing 0");
      ring_put(REG_ERROR, 32'h2);
      ring_settle();
      ring_expect(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "after writing 2");
      ring_put(REG_ERROR, 32'hFFFF_FFFD);
      ring_settle();
      ring_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after writing FFFFFFFD");
      check_counters("after the error run");
    endtask

    // BACKPRESSURE
    task test_backpressure();
      kv_key warm[$];
      kv_key cold[$];
      kv_entry e;
      longint stalls;
      warm_pool(warm, 300);
      warm_pool(cold, 200);

      // completions held back
      kve_log::phase = "backpressure/completions";
      cpl_hold = 1;
      stalls = host.stall_cycles;
      for (int i = 0; i < 60; i++) begin
        send(traffic_entry(warm));
      end
      tick(2000);
      kve_log::note($sformatf("cpl_ready low for 2000 cycles: %0d entries accepted, %0d refused cycles", sb.outstanding.size(),
                              host.stall_cycles - stalls));
      cpl_hold = 0;
      wait_quiet();

      // mapping requests held back
      kve_log::phase = "backpressure/requests";
      map_hold = 1;
      for (int i = 0; i < 60; i++) begin
        send(entry(($urandom_range(0, 1) == 0) ? OP_RETRIEVE : OP_STORE, cold.pop_front()));
      end
      tick(1500);
      map_hold = 0;
      wait_quiet();

      // random ready patterns, bubbles between beats, long mapping latency
      kve_log::phase = "backpressure/random";
      cpl_ready_permille = 400;
      map_ready_permille = 300;
      host.bubble_permille = 200;
      mapper.latency_max = 200;
      for (int i = 0; i < 450; i++) begin
        if ($urandom_range(0, 99) < 5) begin
          e = malformed_entry();
        end else if ($urandom_range(0, 99) < 3) begin
          e = list_entry(1, 128'($urandom_range(0, 255)), 16'($urandom_range(0, 6)), 0);
        end else begin
          e = traffic_entry(warm);
        end
        feed(e);
      end
      wait_quiet(80000);

      // bursts of backpressure on both streams
      kve_log::phase = "backpressure/bursts";
      cpl_ready_permille = 1000;
      map_ready_permille = 1000;
      host.bubble_permille = 0;
      mapper.latency_max = 96;
      fork
        begin
          for (int w = 0; w < 60; w++) begin
            cpl_hold = (w % 2 == 1);
            tick(90 + $urandom_range(0, 40));
          end
          cpl_hold = 0;
        end
        begin
          for (int w = 0; w < 80; w++) begin
            map_hold = (w % 2 == 1);
            tick(60 + $urandom_range(0, 30));
          end
          map_hold = 0;
        end
        begin
          for (int i = 0; i < 300; i++) begin
            if ($urandom_range(0, 99) < 4) begin
              e = list_entry(1, 128'($urandom_range(0, 255)), 16'hFFFF, 0);
            end else begin
              e = traffic_entry(warm);
            end
            feed(e);
          end
        end
      join
      wait_quiet(40000);
      backpressure_slice_credits();
    endtask

    // A list record held by cpl_ready keeps the scan beats of slice 0 at the
    // head of its response buffer. Lookups behind them use up the slice's
    // response credits, fill its beat queue and stop its intake. One more
    // record then lets a single beat leave, so the slice takes back one credit
    // and must admit no more lookups than its queue has room for.
    task backpressure_slice_credits();
      kv_key pair[2];
      kv_key cached[$];
      kv_entry e;
      kv_entry list;
      kv_entry lookups[$];
      int records;
      int t;
      kve_log::phase = "backpressure/slice-credits";
      core_reset_pulse();
      sb.predict_all = 0;
      foreach (pair[i]) begin
        pair[i] = placed_key(0, 0, 0, 8'h69);
      end
      for (int i = 0; i < 20; i++) begin
        cached.push_back(placed_key(0, 1, 255, 8'h96));
      end
      foreach (pair[i]) begin
        feed(entry(OP_STORE, pair[i]));
      end
      foreach (cached[i]) begin
        feed(entry(OP_STORE, cached[i]));
      end
      wait_quiet();

      // both keys of set 0 match, and the first record waits on cpl_ready
      cpl_hold = 1;
      list = list_entry(1, 128'h69, 16'hFFFF, 1);
      send(list);
      tick(60);
      foreach (cached[i]) begin
        e = entry((i % 3 == 2) ? OP_EXIST : OP_RETRIEVE, cached[i]);
        e.predict = 1;
        lookups.push_back(e);
        send(e);
      end
      tick(200);

      // the first record goes, the second match follows it out, the closing beat waits
      records = sb.records_total;
      cpl_hold = 0;
      for (t = 0; t < 400 && sb.records_total == records; t++) begin
        tick();
      end
      cpl_hold = 1;
      if (t >= 400) begin
        kve_log::error("first list record not sent within 400 cycles of cpl_ready");
      end
      tick(100);
      cpl_hold = 0;
      foreach (lookups[i]) begin
        wait_entry(lookups[i], 4000);
      end
      wait_entry(list, 4000);
      wait_quiet();
      if (list.records != 2) begin
        kve_log::error($sformatf("list with cpl_ready held reported %0d of the 2 keys in set 0", list.records));
      end
    endtask

    // RESETS
    // The entry that waits with cmd_valid high must go in on the first cycle of cmd_ready
    task check_first_entry(kv_entry waiting, string what);
      wait_core_ready();
      tick(8);
      if (waiting.first_cycle != ready_rise_cycle) begin
        kve_log::error($sformatf("entry waiting at reset release started at cycle %0d, cmd_ready rose at %0d (%s)",
                                 waiting.first_cycle, ready_rise_cycle, what));
      end
    endtask

    // Releases trst_n just before a falling edge of tck, with IDCODE shifts queued
    // for the first rising edge after it
    task trst_release_with_idcode(string what);
      bit [63:0] r;
      @(tap_tick);
      #(TCK_PERIOD_NS - 5.0 - 2.0);
      tap.tap_reset();
      tap.captured.delete();
      tap.push(0, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < 32; i++) begin
        tap.push(i == 31, 0, 1);
      end
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      set_trst(1);
      tap_wait();
      r = '0;
      foreach (tap.captured[i]) begin
        r[i] = tap.captured[i];
      end
      if (r[31:0] != IDCODE || tap.captured.size() != 32) begin
        kve_log::error($sformatf("IDCODE %08h (%0d bits) in the first TCK cycles after trst_n, expected %08h (%s)",
                                 r[31:0], tap.captured.size(), IDCODE, what));
      end
    endtask

    // A ring read that starts on the first ring cycle after the release
    task ring_read_at_release(bit [31:0] value, string what);
      ring_frame f;
      bit [31:0] data;
      bit ok;
      longint released;
      longint first_taken;
      f = frame7(1, REG_SCRATCH, $urandom);
      ring.txq.push_back(f);
      while (ring_rst_level !== 1'b1) begin
        @(ring_tick);
      end
      // the node may still be in reset for its first bytes and drop the frame
      for (int t = 0; t < 40 && !f.done; t++) begin
        @(ring_tick);
      end
      ring.forget(f);
      released = ring.check_from - 6;
      if (f.start_cycle != released) begin
        kve_log::note($sformatf("ring frame after release started at ring cycle %0d, release at %0d", f.start_cycle, released));
      end

      // The ring synchronizer releases on the second ring_clk edge, as the core
      // one does, so bytes on the first two edges are lost and the first byte
      // taken leaves two ring cycles after it arrives
      first_taken = (f.start_cycle > released + 3) ? f.start_cycle : released + 3;
      if (ring.first_out != first_taken + 2) begin
        kve_log::error($sformatf("first ring_out frame byte after ring_rst_n at ring cycle %0d, expected %0d for a frame sent from %0d (release at %0d, %s)",
                                 ring.first_out, first_taken + 2, f.start_cycle, released, what));
      end
      if (f.answered() && f.data() != value && f.data() != 0) begin
        kve_log::error($sformatf("ring read in the first cycle after ring_rst_n returned %08h, expected %08h or 0 (%s)", f.data(), value, what));
      end
      kve_log::note($sformatf("ring read in the first cycle after release: %s", f.answered() ? "answered" : "not answered"));
      ring_tick_wait(8);
      ring_read(REG_SCRATCH, data, ok);
      if (ok && data != value && data != 0) begin
        kve_log::error($sformatf("ring read 8 cycles after ring_rst_n returned %08h, expected %08h or 0 (%s)", data, value, what));
      end

      // refreshed within 64 ring cycles: this frame's data bytes leave 66 cycles after the release
      while (ring.cycle < released + 61) begin
        @(ring_tick);
      end
      ring_expect(REG_SCRATCH, value, 32'hFFFF_FFFF, {"64 ring cycles after ring_rst_n ", what});
    endtask

    task ring_send_wait(ring_frame f, int limit = 400);
      int t;
      t = 0;
      while (!f.done && t < limit) begin
        @(ring_tick);
        t++;
      end
      if (!f.done) begin
        kve_log::error($sformatf("ring frame %s never came back", bytes_text(f.bytes)));
      end
    endtask

    task test_resets();
      kv_key pre[$];
      kv_key warm[$];
      kv_key k;
      kv_entry e;
      kv_entry waiting;
      int tags[$];
      bit [1:0] cfg;
      bit [31:0] status;
      ring_frame f;

      // rst_n alone in mid-traffic
      kve_log::phase = "resets/rst_n";
      warm_pool(warm, 300);
      for (int i = 0; i < 24; i++) begin
        k = prefixed_key(8'hA7);
        pre.push_back(k);
        send(entry(OP_STORE, k));
      end
      wait_quiet();
      ring_put(REG_SCRATCH, 32'h1234_ABCD);
      ring_put(REG_CONTROL, 32'h0);
      ring_settle();
      ring_expect(REG_SCRATCH, 32'h1234_ABCD);
      ring_expect(REG_CONTROL, 32'h0, 32'h1);
      sb.fill_enable = 0;
      scan_cfg(2'd2, cfg);
      mapper.latency_min = 40;
      send(list_entry(1, 128'hA7, 16'hFFFF, 0));
      for (int i = 0; i < 40; i++) begin
        send(traffic_entry(warm));
      end
      tick(90);
      kve_log::note($sformatf("rst_n with %0d entries outstanding, %0d mapping requests waiting", sb.outstanding.size(), mapper.outstanding()));
      rst_hold = rst_cycles;
      while (rst_level !== 1'b0) begin
        @(core_tick);
      end
      host.pending.delete();
      waiting = entry(OP_RETRIEVE, pre[0]);
      waiting.predict = 0;
      send(waiting);
      tick(2);
      if (host.current != null) begin
        waiting = host.current;
      end
      check_first_entry(waiting, "rst_n alone");
      mapper.latency_min = 1;
      wait_quiet();
      sb.predict_all = 1;
      list_exact(1, 128'hA7, 16'hFFFF);
      for (int i = 1; i < 12; i++) begin
        expect_lookup(pre[i], 0);
      end
      list_exact(1, 128'hA7, 16'hFFFF);
      ring_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "after rst_n");
      ring_expect(REG_CONTROL, 32'h1, 32'h1, "after rst_n");
      scan_cfg(2'd2, cfg);
      if (cfg != 2'd2) begin
        kve_log::error($sformatf("SCAN_CFG reads %0d after rst_n, expected 2 (reset only by trst_n)", cfg));
      end
      check_counters("after rst_n");

      // responses from before the reset arrive late
      kve_log::phase = "resets/stale";
      sb.predict_all = 0;
      mapper.latency_min = 90;
      for (int i = 0; i < 12; i++) begin
        send(entry(OP_RETRIEVE, warm[i]));
      end
      tick(60);
      tags.delete();
      foreach (mapper.by_tag[t]) begin
        tags.push_back(t);
      end
      kve_log::note($sformatf("%0d mapping requests waiting at rst_n", tags.size()));
      core_reset_pulse();
      mapper.latency_min = 1;
      mapper.inject_stale(0);
      tick(20);
      check_error_register(2'b01, "after a late response for tag 0 with nothing waiting");
      mapper.inject_stale(IN_FLIGHT);
      tick(20);
      check_error_register(2'b01, $sformatf("after a late response with tag %0d", IN_FLIGHT));
      for (int i = 0; i < tags.size() && i < 4; i++) begin
        mapper.inject_stale(tags[i]);
      end
      tick(20);
      check_error_register(2'b01, "after responses from before rst_n");
      for (int i = 12; i < 40; i++) begin
        send(entry(OP_RETRIEVE, warm[i]));
      end
      wait_quiet();

      // ring_rst_n alone in mid-traffic
      kve_log::phase = "resets/ring_rst_n";
      ring_put(REG_SCRATCH, 32'h5EED_0001);
      ring_settle();
      for (int i = 0; i < 150; i++) begin
        send(traffic_entry(warm));
      end
      f = frame7(1, REG_SCRATCH, 32'h0);
      ring.txq.push_back(f);
      while (f.start_cycle < 0) begin
        @(ring_tick);
      end
      ring_tick_wait(3);
      ring_rst_hold = RING_RESET_CYCLES;
      while (ring_rst_level !== 1'b0) begin
        @(ring_tick);
      end
      ring_read_at_release(32'h5EED_0001, "alone");
      wait_quiet();

      // trst_n alone in mid-traffic, during a scan
      kve_log::phase = "resets/trst_n";
      scan_cfg(2'd1, cfg);
      for (int i = 0; i < 150; i++) begin
        send(traffic_entry(warm));
      end
      tap_select(IR_MBIST_STATUS);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < 32; i++) begin
        tap.push(i == 31, 0, 1);
      end
      tap_tick_wait(12);
      set_trst(0);
      #(100.0);
      trst_release_with_idcode("trst_n alone");
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd0) begin
        kve_log::error($sformatf("SCAN_CFG reads %0d after trst_n, expected 0", cfg));
      end
      mbist_status(status);
      if (status != 32'h0) begin
        kve_log::error($sformatf("MBIST_STATUS %08h after trst_n with no run requested", status));
      end
      wait_quiet();

      // all three together
      kve_log::phase = "resets/all";
      pre.delete();
      for (int i = 0; i < 12; i++) begin
        k = prefixed_key(8'hB9);
        pre.push_back(k);
        send(entry(OP_STORE, k));
      end
      wait_quiet();
      ring_put(REG_SCRATCH, 32'h0BAD_F00D);
      ring_settle();
      scan_cfg(2'd3, cfg);
      mapper.latency_min = 30;
      for (int i = 0; i < 60; i++) begin
        send(traffic_entry(warm));
      end
      tick(80);
      fork
        begin
          rst_hold = rst_cycles;
          while (rst_level !== 1'b0) begin
            @(core_tick);
          end
          host.pending.delete();
          waiting = entry(OP_EXIST, pre[0]);
          waiting.predict = 0;
          send(waiting);
          tick(2);
          if (host.current != null) begin
            waiting = host.current;
          end
          check_first_entry(waiting, "all resets");
        end
        begin
          ring_rst_hold = RING_RESET_CYCLES;
          while (ring_rst_level !== 1'b0) begin
            @(ring_tick);
          end
          ring_read_at_release(32'h0, "with rst_n");
        end
        begin
          set_trst(0);
          #(100.0);
          trst_release_with_idcode("all resets");
        end
      join
      mapper.latency_min = 1;
      wait_quiet();
      sb.predict_all = 1;
      list_exact(1, 128'hB9, 16'hFFFF);
      for (int i = 1; i < 6; i++) begin
        expect_lookup(pre[i], 0);
      end
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd0) begin
        kve_log::error($sformatf("SCAN_CFG reads %0d after all resets, expected 0", cfg));
      end
      ring_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "after all resets");
      check_counters("after all resets");
    endtask

    // CROSSINGS
    task test_crossings();
      ring_frame f;
      bit [31:0] old_value;
      bit [31:0] value;
      bit [31:0] data;
      bit ok;
      realtime t_update;
      real offsets[23] = '{-27.3, -8.7, -3.3, -1.1, 0.5, 1.6, 2.7, 3.8, 4.9, 6.0, 7.1, 8.2, 9.3, 11.5, 13.7, 17.2, 22.6, 28.1, 35.0, 45.0, 61.3, 83.1, 113.3};
      bit started;
      realtime first_edge;
      longint target;
      bit [31:0] status;

      // ring write crossing, rst_n in each core cycle of the transfer
      kve_log::phase = "crossings/ring-rst_n";
      tally["accepted"] = 0;
      tally["refused"] = 0;
      for (int d = 0; d < 100; d++) begin
        value = 32'hA5C3_0000 | d;
        f = frame7(0, REG_SCRATCH, value);
        ring.txq.push_back(f);
        while (f.start_cycle < 0) begin
          @(core_tick);
        end
        tick(d);
        rst_hold = rst_cycles;
        ring_send_wait(f);
        wait_core_ready();
        if (f.answered()) begin
          tally["accepted"]++;
        end
        if (f.refused()) begin
          tally["refused"]++;
        end
        ring_settle();
        ring_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, $sformatf("after rst_n %0d core cycles into a ring write", d));
      end
      kve_log::note($sformatf("ring write against rst_n: %0d accepted, %0d refused", tally["accepted"], tally["refused"]));
      ring_put(REG_SCRATCH, 32'h600D_600D);
      ring_settle();
      ring_expect(REG_SCRATCH, 32'h600D_600D, 32'hFFFF_FFFF, "after the rst_n sweep");

      // ring write crossing, ring_rst_n in each ring cycle of the transfer
      kve_log::phase = "crossings/ring-ring_rst_n";
      tally["applied"] = 0;
      for (int d = 0; d < 30; d++) begin
        old_value = 32'h0F0F_0000 | d;
        value = 32'hF0F0_0000 | d;
        ring_put(REG_SCRATCH, old_value);
        ring_settle();
        f = frame7(0, REG_SCRATCH, value);
        ring.txq.push_back(f);
        while (f.start_cycle < 0) begin
          @(ring_tick);
        end
        ring_tick_wait(d);
        ring_rst_hold = RING_RESET_CYCLES;
        while (ring_rst_level !== 1'b1 || ring_rst_hold > 0) begin
          @(ring_tick);
        end
        ring_settle();
        ring_read(REG_SCRATCH, data, ok);
        if (data == value) begin
          tally["applied"]++;
        end
        if (data != value && data != old_value) begin
          kve_log::error($sformatf("SCRATCH %08h after ring_rst_n %0d ring cycles into a write of %08h over %08h", data, d, value, old_value));
        end
        if (d < 6 && data != old_value) begin
          kve_log::error($sformatf("write of a frame cut after %0d bytes by ring_rst_n was applied", d + 1));
        end
        if (d >= 26 && data != value) begin
          kve_log::error($sformatf("write accepted %0d ring cycles before ring_rst_n was lost", d - 7));
        end
      end
      kve_log::note($sformatf("ring write against ring_rst_n: applied in %0d of 30 steps", tally["applied"]));

      // MBIST request crossing, trst_n around the update
      kve_log::phase = "crossings/tap-trst_n";
      bist_run(32'h0000_000C, "of the calibration run");
      tally["runs"] = 0;
      foreach (offsets[i]) begin
        bist_request_start(1, t_update);
        first_edge = (clk_low_ps + edge_after(t_update) * period_ps) / 1000.0;
        if (t_update + offsets[i] > $realtime) begin
          #(t_update + offsets[i] - $realtime);
        end
        set_trst(0);
        #(100.0);
        set_trst(1);
        tap_tick_wait(60);
        started = (bist_fall_cycle >= 0);
        if (offsets[i] > 0 && tap.last_update_dr != t_update) begin
          kve_log::error($sformatf("bench expected Update-DR at %0t, the TAP model saw it at %0t", t_update, tap.last_update_dr));
        end
        kve_log::note($sformatf("trst_n %0.1f ns after Update-DR, %0.2f ns after the first clk edge: %s", offsets[i],
                                t_update + offsets[i] - first_edge, started ? "run" : "no run"));
        if (started) begin
          tally["runs"]++;
          bist_wait_end();
          bist_expect_status(32'h0000_000C, $sformatf("after trst_n %0.1f ns from the update", offsets[i]));
        end else begin
          mbist_status(status);
          if (status[1:0] != 0) begin
            kve_log::error($sformatf("MBIST_STATUS %08h with no run after trst_n %0.1f ns from the update", status, offsets[i]));
          end
        end
        bist_window = 0;
        if (offsets[i] < 0 && started) begin
          kve_log::error($sformatf("BIST started though trst_n came %0.1f ns before Update-DR", -offsets[i]));
        end
        // no clk edge has seen the request yet, so the core cannot have sampled it
        if (offsets[i] >= 0 && t_update + offsets[i] < first_edge && started) begin
          kve_log::error($sformatf("BIST started though trst_n came %0.1f ns after Update-DR, before any clk edge", offsets[i]));
        end
        if (offsets[i] > 60.0 && !started) begin
          kve_log::error($sformatf("MBIST request lost to trst_n %0.1f ns after Update-DR", offsets[i]));
        end
      end
      kve_log::note($sformatf("MBIST request against trst_n: %0d of %0d started a run", tally["runs"], $size(offsets)));

      // MBIST request crossing, rst_n in each core cycle around the update
      kve_log::phase = "crossings/tap-rst_n";
      for (int d = -4; d <= 60; d += 2) begin
        bist_request_start(1, t_update);
        target = edge_after(t_update) + d;
        while (cycle < target - 1) begin
          @(core_tick);
        end
        rst_hold = rst_cycles;
        tap_wait();
        while (rst_level !== 1'b0) begin
          @(core_tick);
        end
        wait_core_ready();
        bist_fall_cycle = -1;
        bist_update_edge = cycle;
        tap_tick_wait(40);
        if (bist_fall_cycle >= 0) begin
          kve_log::error($sformatf("MBIST request survived rst_n %0d cycles from the update (cmd_ready fell at %0d)", d, bist_fall_cycle));
          bist_wait_end();
        end
        mbist_status(status);
        if (status[1:0] != 0) begin
          kve_log::error($sformatf("MBIST_STATUS %08h after rst_n %0d cycles from the update", status, d));
        end
        bist_window = 0;
      end
      bist_run(32'h0000_000C, "after the rst_n sweep");
    endtask

    // RING
    task test_ring();
      bit [7:0] unknown[8] = '{8'h07, 8'h08, 8'h0F, 8'h10, 8'h3F, 8'h7F, 8'h80, 8'hFF};
      bit [31:0] patterns[$];
      bit [6:0] nodes[4] = '{7'h00, 7'h02, 7'h41, 7'h7F};
      int lengths[7] = '{1, 2, 3, 6, 8, 9, 12};
      ring_frame f;
      ring_frame g;
      ring_frame frames[$];
      kv_key warm[$];
      kv_key k;
      kv_key other;
      kv_entry e;
      bit [31:0] value;
      bit [31:0] data;
      bit ok;
      int refusals;
      bit control;

      // reset values
      kve_log::phase = "ring/reset-values";
      ring_expect(REG_BLOCK_ID, BLOCK_ID);
      ring_expect(REG_CONTROL, 32'h1, 32'h1);
      ring_expect(REG_ERROR, 32'h0);
      ring_expect(REG_COMMAND_COUNT, 32'h0);
      ring_expect(REG_HIT_COUNT, 32'h0);
      ring_expect(REG_MISS_COUNT, 32'h0);
      ring_expect(REG_SCRATCH, 32'h0);
      foreach (unknown[i]) begin
        ring_expect(unknown[i], 32'h0, 32'hFFFF_FFFF, "at an unknown address");
      end

      // SCRATCH and CONTROL
      kve_log::phase = "ring/read-write";
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h0000_0080, 32'h0000_8000,
                   32'h0080_0000, 32'h8000_0000, 32'h0001_0100};
      for (int i = 0; i < 3; i++) begin
        patterns.push_back($urandom);
      end
      foreach (patterns[i]) begin
        ring_put(REG_SCRATCH, patterns[i]);
        ring_settle();
        ring_expect(REG_SCRATCH, patterns[i]);
      end
      ring_put(REG_CONTROL, 32'h0);
      ring_settle();
      ring_expect(REG_CONTROL, 32'h0, 32'h1);
      ring_put(REG_CONTROL, 32'hFFFF_FFFE);
      ring_settle();
      ring_expect(REG_CONTROL, 32'h0, 32'h1);
      ring_put(REG_CONTROL, 32'h1);
      ring_settle();
      ring_expect(REG_CONTROL, 32'h1, 32'h1);

      // read-only and unknown registers take writes and ignore them
      ring_put(REG_BLOCK_ID, 32'h0);
      ring_put(REG_COMMAND_COUNT, 32'h55);
      ring_put(REG_HIT_COUNT, 32'h66);
      ring_put(REG_MISS_COUNT, 32'h77);
      ring_put(8'h07, 32'hDEAD_BEEF);
      ring_put(8'h40, 32'h1);
      ring_settle();
      ring_expect(REG_BLOCK_ID, BLOCK_ID, 32'hFFFF_FFFF, "after a write");
      ring_expect(REG_COMMAND_COUNT, 32'h0, 32'hFFFF_FFFF, "after a write");
      ring_expect(REG_HIT_COUNT, 32'h0, 32'hFFFF_FFFF, "after a write");
      ring_expect(REG_MISS_COUNT, 32'h0, 32'hFFFF_FFFF, "after a write");
      ring_expect(8'h07, 32'h0, 32'hFFFF_FFFF, "after a write");
      ring_expect(REG_SCRATCH, patterns[patterns.size() - 1], 32'hFFFF_FFFF, "after writes elsewhere");

      // frames for other nodes and of other lengths pass unchanged, back to back
      kve_log::phase = "ring/pass-through";
      value = 32'h1357_9BDF;
      ring_put(REG_SCRATCH, value);
      ring_settle();
      frames.delete();
      foreach (nodes[i]) begin
        frames.push_back(frame7(1, REG_SCRATCH, $urandom, nodes[i]));
        frames.push_back(frame7(0, REG_SCRATCH, $urandom, nodes[i]));
      end
      foreach (lengths[i]) begin
        for (int read = 0; read < 2; read++) begin
          for (int ours = 0; ours < 2; ours++) begin
            f = new();
            f.bytes.push_back({read[0], ours ? NODE_ID : 7'h05});
            for (int b = 1; b < lengths[i]; b++) begin
              f.bytes.push_back(b == 1 ? REG_SCRATCH : 8'($urandom));
            end
            frames.push_back(f);
          end
        end
      end
      foreach (frames[i]) begin
        ring.txq.push_back(frames[i]);
      end
      foreach (frames[i]) begin
        ring_send_wait(frames[i]);
      end
      ring_settle();
      ring_expect(REG_SCRATCH, value, 32'hFFFF_FFFF, "after frames that must be ignored");

      // error flags clear bit by bit
      kve_log::phase = "ring/error";
      send(framing_entry(2));
      wait_quiet();
      mapper.inject_stale(50);
      tick(20);
      ring_settle();
      ring_expect(REG_ERROR, 32'h3);
      ring_put(REG_ERROR, 32'h0);
      ring_settle();
      ring_expect(REG_ERROR, 32'h3, 32'hFFFF_FFFF, "after writing 0");
      ring_put(REG_ERROR, 32'h1);
      ring_settle();
      ring_expect(REG_ERROR, 32'h2, 32'hFFFF_FFFF, "after writing 1");
      ring_put(REG_ERROR, 32'h2);
      ring_settle();
      ring_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after writing 2");

      // writes while the core is in reset are refused, and the master retries
      kve_log::phase = "ring/refusal";
      rst_hold = 450;
      while (rst_level !== 1'b0) begin
        @(core_tick);
      end
      ring_tick_wait(12);
      f = frame7(0, REG_SCRATCH, 32'hC0DE_0001);
      ring_send(f);
      if (!f.refused() || f.answered()) begin
        kve_log::error($sformatf("ring write while rst_n is low came back %s", bytes_text(f.out)));
      end
      ring_read(REG_SCRATCH, data, ok);
      g = frame7(0, REG_CONTROL, 32'h0);
      ring_send(g);
      if (!g.refused() || g.answered()) begin
        kve_log::error($sformatf("second ring write while rst_n is low came back %s", bytes_text(g.out)));
      end
      ring_write(REG_SCRATCH, 32'hC0DE_0002, refusals);
      kve_log::note($sformatf("write during reset went in after %0d refusals", refusals));
      wait_core_ready();
      ring_settle();
      ring_expect(REG_SCRATCH, 32'hC0DE_0002, 32'hFFFF_FFFF, "after a write retried through reset");
      ring_expect(REG_CONTROL, 32'h1, 32'h1, "after a refused write");

      // back-to-back writes: the second may be refused while the first is applied
      kve_log::phase = "ring/back-to-back";
      control = 1;
      for (int i = 0; i < 10; i++) begin
        f = frame7(0, REG_SCRATCH, 32'h1000_0000 + i);
        if (i % 2 == 0) begin
          g = frame7(0, REG_SCRATCH, 32'h2000_0000 + i);
        end else begin
          g = frame7(0, REG_CONTROL, {31'h0, !control});
        end
        ring.txq.push_back(f);
        ring.txq.push_back(g);
        ring_send_wait(f);
        ring_send_wait(g);
        if (!f.answered()) begin
          kve_log::error($sformatf("first of two writes not accepted: %s", bytes_text(f.out)));
        end
        if (!g.answered()) begin
          refusals++;
          ring_settle();
          ring_expect(REG_SCRATCH, 32'h1000_0000 + i, 32'hFFFF_FFFF, "after a refused second write");
          ring_expect(REG_CONTROL, {31'h0, control}, 32'h1, "after a refused second write");
          ring_put(g.bytes[1], {g.bytes[5], g.bytes[4], g.bytes[3], g.bytes[2]});
        end
        if (i % 2 == 1) begin
          control = !control;
        end
        ring_settle();
        ring_expect(REG_SCRATCH, (i % 2 == 0) ? 32'h2000_0000 + i : 32'h1000_0000 + i);
        ring_expect(REG_CONTROL, {31'h0, control}, 32'h1);
      end
      kve_log::note($sformatf("back-to-back writes: %0d second writes refused", refusals));
      ring_put(REG_CONTROL, 32'h1);
      ring_settle();

      // counters against the model
      kve_log::phase = "ring/counters";
      warm_pool(warm, 40);
      for (int i = 0; i < 80; i++) begin
        if (i % 17 == 3) begin
          e = malformed_entry();
        end else if (i % 23 == 5) begin
          e = list_entry(1, 128'($urandom_range(0, 255)), 16'h3, 0);
        end else begin
          e = traffic_entry(warm, 25);
        end
        feed(e);
      end
      wait_quiet();
      check_counters("after mixed traffic");

      // misses do not fill while FILL_ENABLE is clear, stores fill whatever it says
      kve_log::phase = "ring/fill-enable";
      k = fresh_key();
      preload(k);
      other = fresh_key();
      preload(other);
      set_fill_enable(0);
      expect_lookup(k, 0);
      expect_lookup(k, 0, OP_EXIST);
      expect_lookup(k, 0);
      e = entry(OP_STORE, k);
      run_entry(e, 32);
      expect_lookup(k, 1);
      expect_lookup(k, 1, OP_EXIST);
      expect_lookup(other, 0);
      set_fill_enable(1);
      expect_lookup(other, 0);
      expect_lookup(other, 1);
      expect_lookup(k, 1);
      check_counters("after FILL_ENABLE changes");
    endtask

    // TAP
    // The marker goes in first and the value for Update-DR last, so that a
    // register of the given length ends up holding update
    function bit [63:0] probe_bits(int bits, int length, bit [31:0] update);
      bit [63:0] sent;
      sent = {48'h0, PROBE_MARKER};
      for (int i = 0; i < length && i < 32; i++) begin
        sent[bits - length + i] = update[i];
      end
      return sent;
    endfunction

    function void check_probe(bit [63:0] sent, bit [63:0] got, int bits, int length, bit [31:0] capture, string row,
                              output bit [31:0] value);
      int seen;
      bit [31:0] mask;
      seen = shifted_length(sent, got, bits, 12);
      mask = (length >= 32) ? 32'hFFFF_FFFF : ((32'h1 << length) - 1);
      value = got[31:0] & mask;
      if (seen != length) begin
        map_error(row, (seen == 0) ? $sformatf("the marker did not come back within %0d bits, expected a %0d-bit register",
                                               bits - 12, length)
                                   : $sformatf("the register is %0d bits long, expected %0d", seen, length));
      end else if (value != capture) begin
        map_error(row, $sformatf("Capture-DR loads %0h, expected %0h", value, capture));
      end
    endfunction

    // Data scan of the selected register with a marker behind the value
    task probe_data(int length, bit [31:0] capture, bit [31:0] update, string row, output bit [31:0] value);
      bit [63:0] sent;
      bit [63:0] got;
      int bits;
      bits = length + 16;
      sent = probe_bits(bits, length, update);
      tap_dr(bits, sent, got);
      check_probe(sent, got, bits, length, capture, row, value);
    endtask

    // Instruction scan with a marker, then from Update-IR straight through
    // Select-DR into the data scan
    task probe_instruction(bit [3:0] code, int length, bit [31:0] capture, bit [31:0] update, output bit [31:0] value);
      bit [63:0] ir_sent;
      bit [63:0] ir_got;
      bit [63:0] sent;
      bit [63:0] got;
      int bits;
      int seen;
      bits = length + 16;
      ir_sent = {44'h0, code, PROBE_MARKER};
      sent = probe_bits(bits, length, update);
      tap.aborted = 0;
      tap_to_idle();
      tap.captured.delete();
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < 20; i++) begin
        tap.push(i == 19, ir_sent[i], 1);
      end
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < bits; i++) begin
        tap.push(i == bits - 1, sent[i], 1);
      end
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      ir_got = '0;
      got = '0;
      foreach (tap.captured[i]) begin
        if (i < 20) begin
          ir_got[i] = tap.captured[i];
        end else if (i < 20 + bits) begin
          got[i - 20] = tap.captured[i];
        end
      end
      seen = shifted_length(ir_sent, ir_got, 20, 12);
      if (seen != 4) begin
        map_error("instruction register, 4 bits long", $sformatf("the marker came back after %0d bits", seen));
      end else if (ir_got[3:0] != 4'b0001) begin
        map_error("instruction register, Capture-IR loads 0b0001", $sformatf("it loads %b", ir_got[3:0]));
      end
      check_probe(sent, got, bits, length, capture, instruction_row(code), value);
    endtask

    function void check_idcode(bit [31:0] value);
      if (value[31:28] != IDCODE_VERSION) begin
        map_error("IDCODE bits 31:28 version", $sformatf("%h, expected %h", value[31:28], IDCODE_VERSION));
      end
      if (value[27:12] != IDCODE_PART) begin
        map_error("IDCODE bits 27:12 part number", $sformatf("%h, expected %h", value[27:12], IDCODE_PART));
      end
      if (value[11:1] != IDCODE_MANUFACTURER) begin
        map_error("IDCODE bits 11:1 manufacturer", $sformatf("%h, expected the default JEDEC_ID %h", value[11:1],
                                                             IDCODE_MANUFACTURER));
      end
      if (value[0] != 1'b1) begin
        map_error("IDCODE bit 0 fixed", "0, expected 1");
      end
    endfunction

    // Writes MBIST_CTRL and returns what its Capture-DR loaded
    task mbist_write(bit value, output bit pending);
      bit [63:0] r;
      tap_select(IR_MBIST_CTRL);
      tap_dr(1, {63'h0, value}, r);
      pending = r[0];
    endtask

    task mbist_expect_pending(bit expected, string row);
      bit pending;
      mbist_write(0, pending);
      if (pending != expected) begin
        map_error(row, $sformatf("MBIST_CTRL reads %b, expected %b", pending, expected));
      end
    endtask

    task status_expect(bit [31:0] expected, string what);
      bit [31:0] status;
      tap_tick_wait(20);
      mbist_status(status);
      if (status != expected) begin
        map_error(status_difference(status, expected), $sformatf("MBIST_STATUS %08h, expected %08h %s", status, expected, what));
      end
    endtask

    task test_logic_reset();
      for (int i = 0; i < 5; i++) begin
        tap.push(1, 0, 0);
      end
      tap.push(0, 0, 0);
      tap_wait();
    endtask

    // Holds rst_n low until core_release
    task core_hold();
      rst_hold = 1_000_000;
      while (rst_level !== 1'b0) begin
        @(core_tick);
      end
    endtask

    task core_release(string row);
      rst_hold = 0;
      wait_core_ready();
      if (!core_ready) begin
        map_error(row, "cmd_ready did not rise after rst_n");
      end
    endtask

    task test_tap();
      bit [63:0] r;
      bit [63:0] pattern;
      bit [1:0] cfg;
      bit [31:0] status;
      bit [31:0] value;
      bit pending;
      kv_key keys[$];
      kv_entry e;
      realtime t_update;
      longint low_before;

      // trst_n was held and released with TCK stopped
      kve_log::phase = "tap/idcode";
      tick(200);
      set_tck(1);
      probe_data(32, IDCODE, $urandom, "trst_n selects IDCODE", value);
      check_idcode(value);
      pattern = {$urandom, $urandom};
      tap_dr(64, pattern, r);
      if (r[31:0] != IDCODE || r[63:32] != pattern[31:0]) begin
        map_error("Instructions, 0x1 IDCODE", $sformatf("a scan of 64 bits gave %016h, expected %08h then %08h", r,
                                                      pattern[31:0], IDCODE));
      end
      tap_dr(32, 64'h0, r, 1);
      if (r[31:0] != IDCODE) begin
        map_error("Instructions, 0x1 IDCODE", $sformatf("%08h through Pause-DR", r[31:0]));
      end
      if (ready_low_cycles != 0 || bist_runs_seen != 0) begin
        map_error("TAP resets, core side", $sformatf("cmd_ready fell for %0d cycles after a TRST with TCK stopped",
                                                     ready_low_cycles));
      end
      mbist_status(status);
      if (status != 32'h0) begin
        map_error(status_difference(status, 32'h0), $sformatf("MBIST_STATUS %08h after rst_n, and trst_n with TCK stopped", status));
      end

      // every instruction code; the registers whose Update-DR has no effect
      // get random bits
      kve_log::phase = "tap/instructions";
      low_before = ready_low_cycles;
      for (int code = 0; code < 16; code++) begin
        case (4'(code))
          IR_IDCODE: probe_instruction(4'(code), 32, IDCODE, $urandom, value);
          IR_MBIST_CTRL: probe_instruction(4'(code), 1, 32'h0, 32'h0, value);
          IR_MBIST_STATUS: probe_instruction(4'(code), 32, 32'h0, $urandom, value);
          IR_SCAN_CFG: probe_instruction(4'(code), 2, 32'h0, 32'h2, value);
          default: probe_instruction(4'(code), 1, 32'h0, $urandom, value);
        endcase
      end
      tap_select(IR_IDCODE);
      probe_data(32, IDCODE, $urandom, "Instructions, 0x1 IDCODE, Update-DR has no effect", value);
      tap_select(IR_MBIST_STATUS);
      probe_data(32, 32'h0, $urandom, "Instructions, 0x9 MBIST_STATUS, Update-DR has no effect", value);
      tap_tick_wait(20);
      if (ready_low_cycles != low_before || bist_runs_seen != 0) begin
        map_error("Instructions, BYPASS and MBIST_CTRL 0, Update-DR has no effect", "cmd_ready fell");
      end

      // SCAN_CFG keeps 2 from the sweep, through the BYPASS scans after it
      kve_log::phase = "tap/scan-cfg";
      scan_cfg(2'd1, cfg);
      if (cfg != 2'd2) begin
        map_error("Instructions, BYPASS, Update-DR has no effect", $sformatf("SCAN_CFG reads %0d, expected 2", cfg));
      end
      scan_cfg(2'd2, cfg);
      if (cfg != 2'd1) begin
        map_error("SCAN_CFG value 1", $sformatf("SCAN_CFG reads %0d, expected 1", cfg));
      end
      scan_cfg(2'd3, cfg);
      if (cfg != 2'd2) begin
        map_error("SCAN_CFG value 2", $sformatf("SCAN_CFG reads %0d, expected 2", cfg));
      end
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd3) begin
        map_error("SCAN_CFG value 3 reads back as 3", $sformatf("SCAN_CFG reads %0d", cfg));
      end
      scan_cfg(2'd2, cfg);
      if (cfg != 2'd0) begin
        map_error("SCAN_CFG value 0", $sformatf("SCAN_CFG reads %0d, expected 0", cfg));
      end

      // only Update-DR with SCAN_CFG selected writes it, not a later selection
      tap_select(IR_IDCODE);
      probe_data(32, IDCODE, $urandom, "Instructions, 0x1 IDCODE", value);
      scan_cfg(2'd1, cfg);
      if (cfg != 2'd2) begin
        map_error("SCAN_CFG, Update-DR stores bits 1:0", $sformatf("SCAN_CFG reads %0d after a scan of IDCODE, expected 2", cfg));
      end

      // Test-Logic-Reset selects IDCODE and keeps SCAN_CFG
      test_logic_reset();
      probe_data(32, IDCODE, $urandom, "Test-Logic-Reset selects IDCODE", value);
      scan_cfg(2'd3, cfg);
      if (cfg != 2'd1) begin
        map_error("TAP resets, SCAN_CFG kept by Test-Logic-Reset", $sformatf("SCAN_CFG reads %0d, expected 1", cfg));
      end

      // a single falling edge in Test-Logic-Reset, from Select-IR
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      probe_data(32, IDCODE, $urandom, "every falling edge in Test-Logic-Reset selects IDCODE", value);
      scan_cfg(2'd1, cfg);
      if (cfg != 2'd3) begin
        map_error("TAP resets, SCAN_CFG kept by Test-Logic-Reset", $sformatf("SCAN_CFG reads %0d after one cycle there, expected 3",
                                                                          cfg));
      end

      // rst_n leaves the instruction and SCAN_CFG alone
      core_reset_pulse();
      probe_data(2, 32'h1, 32'h1, "the TAP is reset by trst_n, never by rst_n", value);

      set_trst(0);
      #(100.0);
      trst_release_with_idcode("TCK running");
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd0) begin
        map_error("TAP resets, SCAN_CFG is 0 after trst_n", $sformatf("SCAN_CFG reads %0d", cfg));
      end

      // Capture-IR straight to Update-IR loads the captured 0001, IDCODE
      kve_log::phase = "tap/paths";
      tap_ir(IR_BYPASS);
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      probe_data(32, IDCODE, $urandom, "instruction register, Capture-IR loads 0b0001", value);

      // an instruction shifted through Pause-IR and Exit2-IR
      tap.captured.delete();
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, IR_SCAN_CFG[0], 1);
      tap.push(1, IR_SCAN_CFG[1], 1);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, IR_SCAN_CFG[2], 1);
      tap.push(1, IR_SCAN_CFG[3], 1);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      if (tap.captured.size() != 4 || tap.captured[0] != 1 || tap.captured[1] != 0 || tap.captured[2] != 0 || tap.captured[3] != 0) begin
        map_error("instruction register, Capture-IR loads 0b0001", "an instruction scan through Pause-IR did not give 0001");
      end
      scan_cfg(2'd1, cfg);
      if (cfg != 2'd0) begin
        map_error("Instructions, 0xA SCAN_CFG", $sformatf("SCAN_CFG reads %0d after an instruction loaded through Pause-IR", cfg));
      end

      // Capture-DR straight to Update-DR writes back what it captured
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(1, 0, 0);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap_wait();
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd1) begin
        map_error("SCAN_CFG, Update-DR stores bits 1:0", $sformatf("SCAN_CFG reads %0d after a data scan with no shift, expected 1",
                                                                  cfg));
      end

      // a zero written to MBIST_CTRL starts nothing
      kve_log::phase = "tap/mbist";
      low_before = ready_low_cycles;
      bist_request_start(0, t_update);
      tap_wait();
      tap_tick_wait(40);
      if (ready_low_cycles != low_before) begin
        map_error("MBIST_CTRL bit 0 REQUEST, a 0 has no effect", "cmd_ready fell");
      end
      mbist_status(status);
      if (status != 32'h0) begin
        map_error("MBIST_CTRL bit 0 REQUEST, a 0 has no effect", $sformatf("MBIST_STATUS %08h", status));
      end

      // a clean run empties the cache; the status is read all through it
      for (int i = 0; i < 12; i++) begin
        keys.push_back(fresh_key());
        send(entry(OP_STORE, keys[i]));
      end
      wait_quiet();
      bist_request_start(1, t_update);
      tap_wait();
      tally["stage"] = 0;
      tally["running seen"] = 0;
      for (int poll = 0; poll < 12 && tally["stage"] < 3; poll++) begin
        mbist_status(status);
        case (status)
          STATUS_DRAINING: tally["next"] = 1;
          STATUS_RUNNING: tally["next"] = 2;
          STATUS_DONE | STATUS_PASS: tally["next"] = 3;
          default: begin
            map_error("MBIST_STATUS bits 0 DRAINING, 1 RUNNING, 2 DONE, 3 PASS, fail bits and 31:26 zero",
                      $sformatf("%08h during a clean run, expected DRAINING, RUNNING, or DONE with PASS", status));
            tally["next"] = tally["stage"];
          end
        endcase
        if (tally["next"] < tally["stage"]) begin
          map_error("MBIST_STATUS bits 0 DRAINING, 1 RUNNING, 2 DONE", $sformatf("%08h after stage %0d of the run", status,
                                                                               tally["stage"]));
        end
        tally["stage"] = tally["next"];
        if (tally["next"] == 2) begin
          tally["running seen"] = 1;
        end
      end
      if (tally["running seen"] == 0) begin
        map_error("MBIST_STATUS bit 1 RUNNING", "never read as 1 during a clean run");
      end
      bist_wait_end();
      status_expect(STATUS_DONE | STATUS_PASS, "after a clean run");
      bist_window = 0;

      // The core takes the request a few core cycles after the falling edge
      // in Update-DR. An update on the next rising edge would move the fall
      // of cmd_ready 9 cycles later, past this bound.
      if (bist_fall_cycle > bist_update_edge + 8) begin
        map_error("Update-DR acts on the falling edge", $sformatf("cmd_ready fell %0d core cycles after the Update-DR edge of MBIST_CTRL",
                                                                bist_fall_cycle - bist_update_edge));
      end
      foreach (keys[i]) begin
        expect_lookup(keys[i], 0);
      end

      // run held in DRAINING by a completion, requests in the drain and the
      // run, and the TAP reset while it runs
      kve_log::phase = "tap/mbist-drain";
      wait_quiet();
      cpl_hold = 1;
      e = entry(OP_STORE, fresh_key());
      send(e);
      tick(200);
      bist_request_start(1, t_update);
      tap_wait();
      status_expect(STATUS_DRAINING, "while a completion is held, with the last run's DONE and PASS cleared");
      tap_tick_wait(7);
      mbist_write(1, pending);
      tap_tick_wait(12);
      mbist_expect_pending(0, "MBIST_CTRL bit 0 REQUEST, 0 once the core acknowledged it");
      cpl_hold = 0;
      tap_tick_wait(16);
      mbist_write(1, pending);
      tap_tick_wait(12);
      mbist_expect_pending(0, "MBIST_CTRL bit 0 REQUEST, 0 once the core acknowledged it");
      mbist_write(0, pending);
      test_logic_reset();
      set_trst(0);
      #(100.0);
      trst_release_with_idcode("during a run");
      status_expect(STATUS_RUNNING, "after the completion was taken, a 0 written and trst_n");
      bist_wait_end();
      status_expect(STATUS_DONE | STATUS_PASS, "after a run with a request in the drain, another and a 0 in the run, and trst_n");
      bist_window = 0;
      if (bist_runs_seen != 2) begin
        map_error("TAP resets, core side", $sformatf("%0d BIST runs seen, expected 2", bist_runs_seen));
      end
      low_before = ready_low_cycles;
      tap_tick_wait(40);
      if (ready_low_cycles != low_before) begin
        map_error("MBIST_CTRL, a request written while a run drains or runs is dropped", "cmd_ready fell after the run");
      end
      wait_entry(e);

      // with rst_n low the request waits and the status copy stays
      kve_log::phase = "tap/core-reset";
      core_hold();
      status_expect(STATUS_DONE | STATUS_PASS, "with rst_n low, kept from before the reset");
      mbist_write(1, pending);
      tap_tick_wait(20);
      mbist_expect_pending(1, "MBIST_CTRL, reads 1 for as long as the core stays in reset");
      mbist_expect_pending(1, "MBIST_CTRL bit 0 REQUEST, a 0 leaves it as it is");
      test_logic_reset();
      tap_select(IR_MBIST_CTRL);
      mbist_expect_pending(1, "TAP resets, BIST request kept by Test-Logic-Reset");
      status_expect(STATUS_DONE | STATUS_PASS, "after Test-Logic-Reset with rst_n low");
      low_before = ready_low_cycles;
      core_release("MBIST_CTRL, a request written while the core is held in reset is dropped");
      tap_tick_wait(12);
      mbist_expect_pending(0, "MBIST_CTRL, a request written while the core is held in reset is acknowledged");
      status_expect(32'h0, "after rst_n, which clears DONE and PASS, with a request written in the reset");
      if (ready_low_cycles != low_before) begin
        map_error("MBIST_CTRL, a request written while the core is held in reset is dropped", "cmd_ready fell after rst_n");
      end

      // a run with no traffic, read 16 TCK cycles after its end
      kve_log::phase = "tap/mbist-idle";
      bist_request_start(1, t_update);
      tap_wait();
      tap_select(IR_MBIST_STATUS);
      bist_wait_end();
      tap_tick_wait(14);
      tap_dr(32, {$urandom, $urandom}, r);
      if (r[31:0] != (STATUS_DONE | STATUS_PASS)) begin
        map_error("MBIST_STATUS, a Capture-DR 16 TCK cycles after a change sees it",
                  $sformatf("%08h, expected 0000000C", r[31:0]));
      end
      bist_window = 0;

      // With no traffic the run starts 8 cycles after the request is taken,
      // and cmd_ready falls 1 to 3 cycles after it and rises 2 after DONE
      if (bist_end_cycle - bist_fall_cycle < 2822 + 2 + 8 - 3 || bist_end_cycle - bist_fall_cycle > 2822 + 2 + 8 - 1) begin
        map_error("MBIST_STATUS bit 1 RUNNING, high for 2,822 core cycles",
                  $sformatf("cmd_ready low for %0d cycles in a run with no traffic, expected 2829 to 2831",
                            bist_end_cycle - bist_fall_cycle));
      end

      // trst_n leaves DONE and PASS alone, and the copy is refilled before
      // the first instruction scan can select MBIST_STATUS
      @(tap_tick);
      set_trst(0);
      #(98.0);
      set_trst(1);
      mbist_status(status);
      if (status != (STATUS_DONE | STATUS_PASS)) begin
        map_error(status_difference(status, STATUS_DONE | STATUS_PASS),
                  $sformatf("MBIST_STATUS %08h in the first scan after trst_n, expected 0000000C", status));
      end

      // trst_n with rst_n low loses the request and clears the copy
      kve_log::phase = "tap/trst-core-reset";
      core_hold();
      mbist_write(1, pending);
      tap_tick_wait(12);
      mbist_expect_pending(1, "MBIST_CTRL, reads 1 for as long as the core stays in reset");
      set_trst(0);
      #(100.0);
      trst_release_with_idcode("with rst_n low");
      mbist_expect_pending(0, "TAP resets, BIST request cleared by trst_n");
      mbist_status(status);
      if (status != 32'h0) begin
        map_error("TAP resets, MBIST_STATUS copy is 0 after trst_n", $sformatf("%08h with rst_n low", status));
      end
      low_before = ready_low_cycles;
      core_release("TAP resets, BIST request cleared by trst_n");
      status_expect(32'h0, "after rst_n");
      if (ready_low_cycles != low_before) begin
        map_error("TAP resets, BIST request cleared by trst_n", "cmd_ready fell after rst_n");
      end

      // trst_n with TCK stopped in the middle of a scan
      kve_log::phase = "tap/stopped";
      tap_select(IR_SCAN_CFG);
      tap_dr(2, 64'h2, r);
      tap_select(IR_MBIST_STATUS);
      tap.push(1, 0, 0);
      tap.push(0, 0, 0);
      tap.push(0, 0, 0);
      for (int i = 0; i < 10; i++) begin
        tap.push(0, 1, 1);
      end
      tap_tick_wait(8);
      set_tck(0);
      #(50.0);
      set_trst(0);
      #(130.0);
      set_trst(1);
      #(70.0);
      tap.tap_reset();
      force_tms(1);
      set_tck(1);
      tap_tick_wait(2);
      probe_data(32, IDCODE, $urandom, "trst_n selects IDCODE", value);
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd0) begin
        map_error("TAP resets, SCAN_CFG is 0 after trst_n", $sformatf("SCAN_CFG reads %0d after trst_n with TCK stopped", cfg));
      end
      tap_tick_wait(40);
      if (bist_runs_seen != 3) begin
        map_error("TAP resets, core side", $sformatf("%0d BIST runs seen, expected 3", bist_runs_seen));
      end

      // rst_n ends a run, at every other TCK cycle across one 16-cycle
      // handshake of the status copy
      kve_log::phase = "tap/core-reset-phases";
      for (int step = 0; step < 8; step++) begin
        bist_request_start(1, t_update);
        tap_wait();
        tap_tick_wait(20 + 2 * step);
        core_hold();
        bist_window = 0;
        tap_tick_wait(16);
        mbist_status(status);
        if (status != STATUS_RUNNING) begin
          map_error("MBIST_STATUS, the copy keeps the status from before rst_n",
                    $sformatf("%08h with rst_n low from %0d TCK cycles after the request, expected 00000002 (%s)", status,
                              20 + 2 * step, status_difference(status, STATUS_RUNNING)));
        end
        core_release("MBIST_CTRL, only rst_n ends a run");
        mbist_status(status);
        if (status != 32'h0) begin
          map_error(status_difference(status, 32'h0), $sformatf("MBIST_STATUS %08h after rst_n ended a run", status));
        end
      end
    endtask

    // BIST
    task test_bist();
      kv_key warm[$];
      kv_key cached[$];
      kv_key k;
      kv_entry e;
      kv_entry held[$];
      realtime t_update;
      bit [31:0] status;
      int sent_before;
      int delay;
      int lead;

      warm_pool(warm, 300);
      for (int i = 0; i < 20; i++) begin
        k = fresh_key();
        cached.push_back(k);
        send(entry(OP_STORE, k));
      end
      wait_quiet();

      // drain: mapping responses held back, a list walking
      kve_log::phase = "bist/drain";
      mapper.hold_all = 1;
      for (int i = 0; i < 20; i++) begin
        e = entry(OP_RETRIEVE, warm[i]);
        held.push_back(e);
        send(e);
      end
      send(list_entry(1, 128'h11, 16'hFFFF, 0));
      for (int i = 0; i < 8; i++) begin
        send(traffic_entry(warm));
      end
      while (mapper.queue.size() < 10) begin
        @(core_tick);
      end
      bist_request_start(1, t_update);
      tally["ready at update"] = 0;
      while (cycle < bist_update_edge) begin
        @(core_tick);
        tally["ready at update"] = cmd_ready_level;
      end
      tap_wait();
      tick(20);
      if (bist_fall_cycle < 0 || (tally["ready at update"] != 0 && bist_fall_cycle > bist_update_edge + 16)) begin
        kve_log::error($sformatf("cmd_ready did not fall at once after the MBIST request (update at %0d, fall at %0d)",
                                 bist_update_edge, bist_fall_cycle));
      end
      sent_before = host.sent_entries;
      mbist_status(status);
      if (status != 32'h1) begin
        kve_log::error($sformatf("MBIST_STATUS %08h while the core drains, expected 00000001", status));
      end
      tick(500);
      if (host.sent_entries != sent_before) begin
        kve_log::error("entries accepted while a BIST run drains");
      end
      mapper.release_holds();
      bist_wait_end();
      bist_expect_status(32'h0000_000C, "after a drained run");
      bist_window = 0;
      wait_quiet();
      foreach (cached[i]) begin
        if (i < 10) begin
          expect_lookup(cached[i], 0);
        end
      end

      // beat 3 of a retrieve accepted in the cycle before the request reaches the core
      kve_log::phase = "bist/last-entry";
      bist_run(32'h0000_000C, "of the calibration run");
      delay = int'(bist_fall_cycle - bist_update_edge);
      kve_log::note($sformatf("cmd_ready falls %0d cycles after the Update-DR edge", delay));
      // beat 3 from 0 to 7 cycles ahead of the fall of cmd_ready, completions
      // held so that the drain lasts long enough to read DRAINING over the TAP
      for (int step = 0; step < 16; step++) begin
        lead = step % 8;
        k = fresh_key();
        if (step < 8) begin
          run_entry(entry(OP_STORE, k), 32);
        end else begin
          preload(k);
        end
        wait_quiet();
        bist_request_start(1, t_update);
        e = entry((step % 4 == 3) ? OP_EXIST : OP_RETRIEVE, k);
        e.start_cycle = edge_after(t_update) + delay - lead - 3;
        send(e);
        cpl_hold = 1;
        tap_wait();
        for (int t = 0; t < 400 && bist_fall_cycle < 0; t++) begin
          @(core_tick);
        end
        tally["lead"] = e.accepted ? int'(bist_fall_cycle - e.accept_cycle) : 0;
        lead = tally["lead"];
        if (lead > 0) begin
          mbist_status(status);
          if (status != 32'h1) begin
            kve_log::error($sformatf("MBIST_STATUS %08h with beat 3 of %s taken %0d cycles before cmd_ready fell, expected DRAINING",
                                     status, e.describe(), lead));
          end
        end
        cpl_hold = 0;
        bist_wait_end();
        bist_expect_status(32'h0000_000C, $sformatf("with a retrieve %0d cycles ahead of the request", lead));
        bist_window = 0;
        wait_entry(e);
        kve_log::note($sformatf("step %0d: beat 3 at %0d, cmd_ready low from %0d, %s", step, e.accept_cycle, bist_fall_cycle,
                                e.seen_hit ? "hit" : "miss"));
        lead = tally["lead"];
        if (lead > 0 && step < 8 && !e.seen_hit) begin
          kve_log::error($sformatf("%s taken before the BIST run missed a cached key", e.describe()));
        end
        if (lead >= 1 && lead <= 6) begin
          if (step < 8) begin
            tally[$sformatf("lead %0d cached", lead)] = 1;
          end else begin
            tally[$sformatf("lead %0d uncached", lead)] = 1;
          end
        end
      end
      for (int d = 1; d <= 6; d++) begin
        if (!tally.exists($sformatf("lead %0d cached", d))) begin
          kve_log::error($sformatf("no retrieve of a cached key had beat 3 taken %0d cycles before cmd_ready fell", d));
        end
        if (!tally.exists($sformatf("lead %0d uncached", d))) begin
          kve_log::error($sformatf("no retrieve of an uncached key had beat 3 taken %0d cycles before cmd_ready fell", d));
        end
      end

      // traffic after the runs
      kve_log::phase = "bist/after";
      for (int i = 0; i < 200; i++) begin
        feed(traffic_entry(warm));
      end
      wait_quiet();
    endtask

    // BIST with a stuck bit planted in some macros through the SRAM model plusargs
    task test_bist_stuck();
      kv_key warm[$];
      kv_key cached[$];
      kv_key k;
      realtime t_update;
      bit [31:0] fail_bits;
      bit [31:0] expected;
      bit [31:0] status;
      fail_bits = '0;
      void'($value$plusargs("stuck_fail_bits=%h", fail_bits));
      if (fail_bits == '0 || (fail_bits & ~32'h03FF_FFF0) != '0) begin
        kve_log::error("bist_stuck needs +stuck_fail_bits=HEX, the MBIST_STATUS fail bits of the planted macros");
        return;
      end
      expected = 32'h4 | fail_bits;
      warm_pool(warm, 300);
      for (int i = 0; i < 20; i++) begin
        k = fresh_key();
        cached.push_back(k);
        send(entry(OP_STORE, k));
      end

      // run requested in mid-traffic
      kve_log::phase = "bist_stuck/traffic";
      for (int i = 0; i < 160; i++) begin
        feed(traffic_entry(warm));
        if (i == 80) begin
          bist_request_start(1, t_update);
        end
      end
      tap_wait();
      bist_wait_end();
      status_expect(expected, "with a stuck bit");
      bist_window = 0;
      wait_quiet();

      // the cache is empty and traffic runs correctly afterwards
      kve_log::phase = "bist_stuck/after";
      foreach (cached[i]) begin
        if (i < 12) begin
          expect_lookup(cached[i], 0);
        end
      end
      for (int i = 0; i < 160; i++) begin
        feed(traffic_entry(warm));
      end
      wait_quiet();

      // second run, held in DRAINING by a completion: the first run's DONE
      // and fail bits are cleared when the request is taken
      cpl_hold = 1;
      send(entry(OP_STORE, fresh_key()));
      tick(200);
      bist_request_start(1, t_update);
      tap_wait();
      status_expect(STATUS_DRAINING, "while a completion is held in a second run");
      cpl_hold = 0;
      tap_tick_wait(20);
      mbist_status(status);
      if (!status[1] || (status & ~(STATUS_RUNNING | fail_bits)) != 32'h0) begin
        map_error("MBIST_STATUS while a run runs", $sformatf("%08h in a second run: %s", status,
                                                             status_difference(status, STATUS_RUNNING | (status & fail_bits))));
      end
      bist_wait_end();
      status_expect(expected, "in a second run");
      bist_window = 0;
      wait_quiet();

      // Five code runs. The macro of fail bit b is planted in run r when bit
      // r of b - 3 is set, so every bit shows in its own mix of runs. The
      // first code run replaces the plant of the plusargs.
      kve_log::phase = "bist_stuck/codes";
      for (int run = 0; run < 5; run++) begin
        bist_code_run(run, CODE_STUCK_BITS[run], run % 2 == 1);
      end

      // the plant cleared
      kve_log::phase = "bist_stuck/clear";
      kve_sram_fault_pkg::plant("", 0, 0);
      bist_request_start(1, t_update);
      tap_wait();
      bist_wait_end();
      status_expect(STATUS_DONE | STATUS_PASS, "with no macro planted");
      bist_window = 0;
    endtask

    task bist_code_run(int run, int stuck_bit, bit stuck_value);
      realtime t_update;
      string macros;
      bit [31:0] fail_bits;
      macros = "";
      fail_bits = '0;
      for (int b = 4; b <= 25; b++) begin
        if (((b - 3) >> run) & 1) begin
          macros = {macros, (macros == "") ? "" : ",", fail_macro(b)};
          fail_bits[b] = 1;
        end
      end
      kve_log::note($sformatf("code run %0d: bit %0d stuck at %0d in %s", run, stuck_bit, stuck_value, macros));
      kve_sram_fault_pkg::plant(macros, stuck_bit, stuck_value);
      bist_request_start(1, t_update);
      tap_wait();
      bist_wait_end();
      status_expect(STATUS_DONE | fail_bits, $sformatf("in code run %0d", run));
      bist_window = 0;
    endtask

    // POWER WORKLOADS
    // One BIST run with no traffic. RUNNING ends two cycles before cmd_ready
    // rises, and with no traffic starts 5 to 7 cycles after cmd_ready falls.
    task test_bist_power();
      realtime t_update;
      realtime start_ns;
      realtime end_ns;
      bist_request_start(1, t_update);
      tap_wait();
      bist_wait_end();
      status_expect(STATUS_DONE | STATUS_PASS, "after a run with no traffic");
      bist_window = 0;
      end_ns = bist_end_ns - 2.0 * period_ps / 1000.0;
      start_ns = end_ns - BIST_RUNNING_CYCLES * period_ps / 1000.0;
      if (start_ns <= bist_fall_ns || start_ns > bist_fall_ns + 8.0 * period_ps / 1000.0) begin
        kve_log::error($sformatf("RUNNING would start at %0.3f ns, cmd_ready fell at %0.3f ns", start_ns, bist_fall_ns));
      end
      $display("FIGURE bist_start_ns %0.3f", start_ns);
      $display("FIGURE bist_end_ns %0.3f", end_ns);
    endtask

    // Random words into the 16 parallel chains (SCAN_CFG 0) for four fills
    // of the longest chain. rst_n and ring_rst_n stay low throughout, and
    // ring_clk stops because the ring runs on clk in test mode. Leaving test
    // mode under reset clears whatever the shift left in the flops.
    task test_scan_shift_power();
      kv_key warm[$];
      bit [1:0] cfg;
      realtime start_ns;
      realtime end_ns;

      scan_cfg(2'd0, cfg);
      scan_cfg(2'd0, cfg);
      if (cfg != 2'd0) begin
        kve_log::error($sformatf("SCAN_CFG reads %0d after a write of 0", cfg));
      end

      // enter test mode
      kve_log::phase = "scan_shift_power/enter";
      rst_hold = 1_000_000;
      ring_rst_hold = 1_000_000;
      while (rst_level !== 1'b0 || ring_rst_level !== 1'b0) begin
        @(core_tick);
      end
      set_ring_clock(0);
      scan_window = 1;
      tick(2);
      set_test_pins(1, 0);
      tick(2);
      set_test_pins(1, 1);
      tick(2);

      // shift
      kve_log::phase = "scan_shift_power/shift";
      scan_shifting = 1;
      tick(1);
      start_ns = clk_fall_ns;
      tick(SCAN_FILLS * SCAN_CHAIN_LENGTH - 1);
      scan_shifting = 0;
      tick(1);
      end_ns = clk_fall_ns;

      // leave test mode, then release the resets
      kve_log::phase = "scan_shift_power/exit";
      set_test_pins(1, 0);
      tick(2);
      set_test_pins(0, 0);
      tick(4);
      scan_window = 0;
      tick(4);
      set_ring_clock(1);
      ring_rst_hold = RING_RESET_CYCLES + 1;
      rst_hold = rst_cycles;
      wait_core_ready();
      while (ring_rst_level !== 1'b1) begin
        @(ring_tick);
      end
      ring_tick_wait(8);
      $display("FIGURE scan_start_ns %0.3f", start_ns);
      $display("FIGURE scan_end_ns %0.3f", end_ns);
      // none on the RTL, which has no chains
      kve_log::note($sformatf("scan_out bits changed %0d times in the shift", scan_out_changes));

      // the block works afterwards
      kve_log::phase = "scan_shift_power/after";
      status_expect(32'h0, "after the scan shift and rst_n");
      ring_expect(REG_BLOCK_ID, BLOCK_ID, 32'hFFFF_FFFF, "after the scan shift");
      warm_pool(warm, 40);
      for (int i = 0; i < 60; i++) begin
        feed(traffic_entry(warm));
      end
      wait_quiet();
    endtask

    task power_on();
      set_trst(0);
      rst_hold = rst_cycles + 3;
      ring_rst_hold = RING_RESET_CYCLES + 1;
      #(103.7);
      set_trst(1);
      wait_core_ready();
      while (ring_rst_level !== 1'b1) begin
        @(ring_tick);
      end
      ring_tick_wait(8);
    endtask

  endclass

endpackage
