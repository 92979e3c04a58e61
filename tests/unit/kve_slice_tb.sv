// Directed and random checks of one kve_slice against a set model.
`timescale 1ns / 1ps

module kve_slice_tb;

  localparam logic [1:0] LOOKUP = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] SCAN = 2'd2;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [1:0]   req_kind = '0;
  logic [5:0]   req_tag = '0;
  logic [7:0]   req_set = '0;
  logic [4:0]   req_length = '0;
  logic [127:0] req_key = '0;
  logic [24:0]  req_location = '0;
  logic         req_credit;
  logic         rsp_valid;
  logic [1:0]   rsp_kind;
  logic [5:0]   rsp_tag;
  logic         rsp_hit;
  logic         rsp_last;
  logic [4:0]   rsp_length;
  logic [24:0]  rsp_location;
  logic [127:0] rsp_key;
  logic         rsp_credit = 1'b0;
  logic         slice_ready;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [4:0]   mbist_fail;
  logic [3:0]   scan_out;

  // The clock takes +period_ns, 1 ns unless told.
  realtime half_period = 0.5;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = ~clk;

  kve_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_kind     (req_kind),
    .req_tag      (req_tag),
    .req_set      (req_set),
    .req_length   (req_length),
    .req_key      (req_key),
    .req_location (req_location),
    .req_credit   (req_credit),
    .rsp_valid    (rsp_valid),
    .rsp_kind     (rsp_kind),
    .rsp_tag      (rsp_tag),
    .rsp_hit      (rsp_hit),
    .rsp_last     (rsp_last),
    .rsp_length   (rsp_length),
    .rsp_location (rsp_location),
    .rsp_key      (rsp_key),
    .rsp_credit   (rsp_credit),
    .slice_ready  (slice_ready),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // SET MODEL
  bit          model_valid [256][4];
  logic [127:0] model_key [256][4];
  int          model_length [256][4];
  int          model_location [256][4];
  int          model_age [256][4];

  typedef struct {
    logic [1:0]   kind;
    logic [5:0]   tag;
    bit           hit;
    bit           last;
    int           length;
    int           location;
    logic [127:0] key;
  } beat_t;

  beat_t expect_beats [$];   // lookups and fills, in order
  beat_t expect_scans [$];   // scan beats, in order
  int errors = 0;
  int beats_seen = 0;
  int next_tag = 0;

  function automatic void model_clear();
    for (int s = 0; s < 256; s++) begin
      for (int w = 0; w < 4; w++) begin
        model_valid[s][w] = 0;
        model_age[s][w] = 0;
      end
    end
  endfunction

  function automatic void touch(int s, int way, bit was_valid);
    int reference;
    reference = was_valid ? model_age[s][way] : 4;
    for (int w = 0; w < 4; w++) begin
      if (w != way && model_valid[s][w] && model_age[s][w] < reference) begin
        model_age[s][w]++;
      end
    end
    model_age[s][way] = 0;
  endfunction

  function automatic int find(int s, logic [127:0] key, int length);
    for (int w = 0; w < 4; w++) begin
      if (model_valid[s][w] && model_key[s][w] == key && model_length[s][w] == length) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic beat_t model_lookup(int s, logic [127:0] key, int length, logic [5:0] tag);
    beat_t b;
    int w;
    w = find(s, key, length);
    b = '{kind: LOOKUP, tag: tag, hit: (w >= 0), last: 1, length: 0, location: 0, key: '0};
    if (w >= 0) begin
      b.location = model_location[s][w];
      touch(s, w, 1);
    end
    return b;
  endfunction

  function automatic beat_t model_fill(int s, logic [127:0] key, int length, int location, logic [5:0] tag);
    beat_t b;
    int w;
    bit was_valid;
    w = find(s, key, length);
    b = '{kind: FILL, tag: tag, hit: (w >= 0), last: 1, length: 0, location: location, key: '0};
    if (w < 0) begin
      for (int v = 3; v >= 0; v--) begin
        if (!model_valid[s][v]) begin
          w = v;
        end
      end
    end
    if (w < 0) begin
      for (int v = 3; v >= 0; v--) begin
        if (model_age[s][v] == 3) begin
          w = v;
        end
      end
    end
    was_valid = model_valid[s][w];
    touch(s, w, was_valid);
    model_valid[s][w] = 1;
    model_key[s][w] = key;
    model_length[s][w] = length;
    model_location[s][w] = location;
    return b;
  endfunction

  function automatic void model_scan(int s, logic [127:0] prefix, int length, logic [5:0] tag);
    logic [127:0] mask;
    mask = '0;
    for (int i = 0; i < length; i++) begin
      mask[8*i +: 8] = 8'hff;
    end
    for (int w = 0; w < 4; w++) begin
      if (model_valid[s][w] && model_length[s][w] >= length
          && ((model_key[s][w] ^ prefix) & mask) == '0) begin
        expect_scans.push_back('{kind: SCAN, tag: tag, hit: 1, last: 0, length: model_length[s][w],
                                 location: model_location[s][w], key: model_key[s][w]});
      end
    end
    expect_scans.push_back('{kind: SCAN, tag: tag, hit: 0, last: 1, length: 0, location: 0, key: '0});
  endfunction

  // REQUEST DRIVER
  // Outputs count from the first cycle after a reset has been seen.
  int request_credits = 4;
  bit watching = 0;

  always @(posedge clk) begin
    if (watching && req_credit) begin
      request_credits++;
      if (request_credits > 4) begin
        $display("ERROR: request credits above 4");
        errors++;
      end
    end
  end

  task automatic send(logic [1:0] kind, int s, logic [127:0] key, int length, int location);
    logic [5:0] tag;
    tag = 6'(next_tag);
    next_tag++;
    while (request_credits == 0 || !slice_ready) begin
      @(posedge clk);
    end
    request_credits--;
    case (kind)
      LOOKUP: expect_beats.push_back(model_lookup(s, key, length, tag));
      FILL: expect_beats.push_back(model_fill(s, key, length, location, tag));
      default: model_scan(s, key, length, tag);
    endcase
    req_valid <= 1'b1;
    req_kind <= kind;
    req_tag <= tag;
    req_set <= 8'(s);
    req_length <= 5'(length);
    req_key <= key;
    req_location <= 25'(location);
    @(posedge clk);
    req_valid <= 1'b0;
    req_key <= 'x;
    req_location <= 'x;
  endtask

  // RESPONSE MONITOR AND CREDITS
  int credits_owed = 0;
  bit hold_credits = 0;
  int in_flight_limit = 8;
  int response_credits_seen = 8;

  function automatic bit same(beat_t got, beat_t want);
    if (got.kind != want.kind || got.tag != want.tag || got.hit != want.hit || got.last != want.last) begin
      return 0;
    end
    if (want.kind == SCAN && want.hit) begin
      return got.length == want.length && got.location == want.location && got.key == want.key;
    end
    if (want.kind != SCAN && (want.hit || want.kind == FILL)) begin
      return got.location == want.location;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    if (watching && rsp_valid) begin
      beat_t got;
      beat_t want;
      beats_seen++;
      response_credits_seen--;
      if (response_credits_seen < 0) begin
        $display("ERROR: response beat without a credit");
        errors++;
      end
      got = '{kind: rsp_kind, tag: rsp_tag, hit: rsp_hit, last: rsp_last, length: int'(rsp_length),
              location: int'(rsp_location), key: rsp_key};
      if (rsp_kind == SCAN) begin
        if (expect_scans.size() == 0) begin
          $display("ERROR: unexpected scan beat tag %0d", rsp_tag);
          errors++;
        end else begin
          want = expect_scans.pop_front();
          if (!same(got, want)) begin
            $display("ERROR: scan beat tag %0d: got hit %0d last %0d len %0d loc %0d key %h, want hit %0d last %0d len %0d loc %0d key %h",
                   rsp_tag, got.hit, got.last, got.length, got.location, got.key,
                   want.hit, want.last, want.length, want.location, want.key);
            errors++;
          end
        end
      end else begin
        if (expect_beats.size() == 0) begin
          $display("ERROR: unexpected beat tag %0d", rsp_tag);
          errors++;
        end else begin
          want = expect_beats.pop_front();
          if (!same(got, want)) begin
            $display("ERROR: beat tag %0d kind %0d: got hit %0d loc %0d, want tag %0d hit %0d loc %0d",
                   rsp_tag, rsp_kind, got.hit, got.location, want.tag, want.hit, want.location);
            errors++;
          end
        end
      end
      credits_owed++;
    end
  end

  // The response register loads only with a beat, so between beats every
  // field keeps the last beat's value. Checked once the slice is ready, after
  // its reset has cleared rsp_last.
  logic [169:0] last_response;
  bit           settled = 0;

  always @(posedge clk) begin
    if (watching && settled && slice_ready && !rsp_valid
        && {rsp_kind, rsp_tag, rsp_hit, rsp_last, rsp_length, rsp_location, rsp_key} !== last_response) begin
      $display("ERROR: response fields changed without a beat");
      errors++;
    end
    last_response = {rsp_kind, rsp_tag, rsp_hit, rsp_last, rsp_length, rsp_location, rsp_key};
    settled = watching && slice_ready;
  end

  always @(posedge clk) begin
    rsp_credit <= 1'b0;
    if (credits_owed > 0 && !hold_credits && ($urandom % 3 != 0)) begin
      rsp_credit <= 1'b1;
      credits_owed--;
      response_credits_seen++;
    end
  end

  task automatic drain();
    int waited;
    waited = 0;
    while ((expect_beats.size() != 0 || expect_scans.size() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      $display("ERROR: responses missing: %0d beats, %0d scan beats", expect_beats.size(), expect_scans.size());
      errors++;
      expect_beats.delete();
      expect_scans.delete();
    end
    repeat (4) @(posedge clk);
  endtask

  // KEYS
  function automatic logic [127:0] make_key(int length, int seed);
    logic [127:0] key;
    key = '0;
    for (int i = 0; i < length; i++) begin
      key[8*i +: 8] = 8'((seed * 37 + i * 11 + (seed >> 3)) ^ (seed >> (i % 8)));
    end
    return key;
  endfunction

  function automatic logic [127:0] text_key(string text);
    logic [127:0] key;
    key = '0;
    for (int i = 0; i < text.len(); i++) begin
      key[8*i +: 8] = text[i];
    end
    return key;
  endfunction

  function automatic logic [127:0] random_key(int length);
    logic [127:0] key;
    key = '0;
    for (int i = 0; i < length; i++) begin
      key[8*i +: 8] = 8'($urandom % 4);   // few values, so prefixes collide
    end
    return key;
  endfunction

  task automatic check(bit condition, string what);
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // RESET AND BIST
  // Edges are counted where the slice samples its inputs.
  int edge_count = 0;
  int release_edge = 0;
  int ready_edge = 0;
  bit reset_before = 1;
  bit ready_before = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && reset_before) begin
      release_edge = edge_count;
    end
    if (slice_ready && !ready_before) begin
      ready_edge = edge_count;
    end
    reset_before = !rst_n;
    ready_before = slice_ready;
  end

  task automatic reset_and_wait();
    int cycles;
    rst_n <= 1'b0;
    watching = 0;
    kve_sram_fault_pkg::arm(0);
    repeat (5) @(posedge clk);
    watching = 1;
    kve_sram_fault_pkg::arm(1);
    rst_n <= 1'b1;
    cycles = 0;
    while (!slice_ready && cycles < 400) begin
      @(negedge clk);
      cycles++;
      check(!rsp_valid && !req_credit, "activity before slice_ready");
    end
    @(posedge clk);
    @(negedge clk);
    $display("reset to slice_ready: %0d cycles", ready_edge - release_edge);
    check(ready_edge - release_edge == 257, "reset to slice_ready not 257 cycles");
    @(posedge clk);
    request_credits = 4;
    model_clear();
  endtask

  task automatic run_bist(logic [4:0] expect_fail);
    int cycles;
    @(negedge clk);
    mbist_start <= 1'b1;
    @(negedge clk);
    mbist_start <= 1'b0;
    cycles = 0;
    while (!mbist_done && cycles < 4000) begin
      @(negedge clk);
      cycles++;
      check(!slice_ready || cycles < 2, "slice_ready during BIST");
    end
    $display("BIST: done after %0d cycles, fail %b", cycles, mbist_fail);
    check(mbist_done, "BIST did not finish");
    check(cycles == 2562, "BIST not 2,562 cycles (ten accesses a word, start register, last compare)");
    check(mbist_fail == expect_fail, $sformatf("BIST fail %b, want %b", mbist_fail, expect_fail));
    cycles = 0;
    while (!slice_ready && cycles < 400) begin
      @(negedge clk);
      cycles++;
    end
    @(posedge clk);
    $display("BIST done to slice_ready: %0d cycles", cycles);
    check(slice_ready && cycles >= 256, "meta sweep after BIST missing");
    check(mbist_done && mbist_fail == expect_fail, "BIST result not held");
    model_clear();
  endtask

  // DIRECTED CASES
  task automatic fill_set_full(int s, int first_seed);
    for (int i = 0; i < 4; i++) begin
      send(FILL, s, make_key(4 + i, first_seed + i), 4 + i, 1000 + first_seed + i);
    end
  endtask

  task automatic directed();
    int s;
    logic [127:0] a;
    logic [127:0] c;

    // misses, fills, hits
    s = 5;
    send(LOOKUP, s, make_key(8, 1), 8, 0);
    fill_set_full(s, 1);
    for (int i = 0; i < 4; i++) begin
      send(LOOKUP, s, make_key(4 + i, 1 + i), 4 + i, 0);
    end
    drain();

    // LRU replacement: way of seed 1 is oldest after the lookups
    send(FILL, s, make_key(12, 50), 12, 5050);
    send(LOOKUP, s, make_key(4, 1), 4, 0);
    send(LOOKUP, s, make_key(12, 50), 12, 0);
    drain();

    // same key and length differ only in length
    send(FILL, 6, make_key(3, 9), 3, 600);
    send(LOOKUP, 6, make_key(3, 9) & 128'hffff, 2, 0);
    send(LOOKUP, 6, make_key(3, 9), 3, 0);
    drain();

    // fill then lookup of the victim, back to back
    s = 9;
    fill_set_full(s, 20);
    drain();
    c = make_key(4, 20);
    a = make_key(9, 99);
    send(FILL, s, a, 9, 9999);
    send(LOOKUP, s, c, 4, 0);
    send(LOOKUP, s, a, 9, 0);
    send(LOOKUP, s, make_key(5, 21), 5, 0);
    drain();

    // same again with one idle cycle between, and with two
    s = 10;
    fill_set_full(s, 30);
    drain();
    send(FILL, s, make_key(9, 98), 9, 9898);
    @(posedge clk);
    send(LOOKUP, s, make_key(4, 30), 4, 0);
    repeat (2) @(posedge clk);
    send(LOOKUP, s, make_key(9, 98), 9, 0);
    drain();

    // two fills to one set, with room and when full
    s = 12;
    send(FILL, s, make_key(6, 40), 6, 1240);
    send(FILL, s, make_key(6, 41), 6, 1241);
    send(FILL, s, make_key(6, 42), 6, 1242);
    send(FILL, s, make_key(6, 43), 6, 1243);
    send(FILL, s, make_key(6, 44), 6, 1244);
    send(FILL, s, make_key(6, 45), 6, 1245);
    for (int i = 40; i < 46; i++) begin
      send(LOOKUP, s, make_key(6, i), 6, 0);
    end
    drain();

    // one key filled twice back to back updates in place
    s = 13;
    send(FILL, s, make_key(7, 70), 7, 1370);
    send(FILL, s, make_key(7, 70), 7, 1371);
    send(LOOKUP, s, make_key(7, 70), 7, 0);
    drain();
    send(SCAN, s, make_key(7, 70), 7, 0);
    drain();

    // scans under a length mask
    s = 20;
    send(FILL, s, text_key("ab"), 2, 2001);
    send(FILL, s, text_key("abc"), 3, 2002);
    send(FILL, s, text_key("b"), 1, 2003);
    send(FILL, s, text_key("abd"), 3, 2004);
    drain();
    send(SCAN, s, text_key("ab"), 2, 0);
    send(SCAN, s, text_key("abc"), 3, 0);
    send(SCAN, s, text_key("x"), 1, 0);
    send(SCAN, s, text_key("a"), 1, 0);
    send(SCAN, 21, text_key("a"), 1, 0);
    send(LOOKUP, s, text_key("abc"), 3, 0);
    drain();
  endtask

  // FORWARDING SWEEP
  // A fill evicts a chosen way, and a lookup of the new key, a second fill
  // and a lookup of the evicted key follow 0 to 4 idle cycles later, so the
  // later requests meet the fill at every forwarding distance. Sets on both
  // sides of 128 use all eight set bits in the history compares.
  task automatic forwarding_sweep();
    int s;
    int seed;
    logic [127:0] fresh;
    logic [127:0] second;
    for (int half = 0; half < 2; half++) begin
      for (int victim = 0; victim < 4; victim++) begin
        for (int gap = 0; gap < 5; gap++) begin
          s = 40 + 128 * half + 5 * victim + gap;
          seed = 200 + 8 * s;
          fill_set_full(s, seed);
          for (int w = 1; w < 4; w++) begin
            send(LOOKUP, s, make_key(4 + (victim + w) % 4, seed + (victim + w) % 4), 4 + (victim + w) % 4, 0);
          end
          drain();
          fresh = make_key(10, seed + 4);
          second = make_key(11, seed + 5);
          send(FILL, s, fresh, 10, 7000 + s);
          repeat (gap) @(posedge clk);
          send(LOOKUP, s, fresh, 10, 0);
          send(LOOKUP, s, make_key(4 + victim, seed + victim), 4 + victim, 0);
          drain();
          send(FILL, s, second, 11, 8000 + s);
          repeat (gap) @(posedge clk);
          send(FILL, s, make_key(12, seed + 6), 12, 9000 + s);
          send(LOOKUP, s, second, 11, 0);
          send(LOOKUP, s, fresh, 10, 0);
          drain();
        end
      end
    end
  endtask

  // RANDOM TRAFFIC
  // Lookups and fills on eight sets, every request as early as credits allow.
  task automatic random_traffic(int count);
    logic [127:0] pool_key [64];
    int pool_length [64];
    for (int i = 0; i < 64; i++) begin
      pool_length[i] = 1 + ($urandom % 16);
      pool_key[i] = random_key(pool_length[i]);
    end
    for (int n = 0; n < count; n++) begin
      int pick;
      int s;
      pick = $urandom % 64;
      s = pick % 8;
      if ($urandom % 100 < 45) begin
        send(FILL, s, pool_key[pick], pool_length[pick], $urandom % (1 << 25));
      end else begin
        send(LOOKUP, s, pool_key[pick], pool_length[pick], 0);
      end
      if (n % 500 == 250) begin
        fork
          begin
            hold_credits = 1;
            repeat (100) @(posedge clk);
            hold_credits = 0;
          end
        join_none
      end
      if ($urandom % 16 == 0) begin
        repeat ($urandom % 4) @(posedge clk);
      end
    end
    hold_credits = 0;
    drain();

    // scans over the same sets once quiet
    for (int n = 0; n < 200; n++) begin
      int length;
      length = 1 + ($urandom % 3);
      send(SCAN, $urandom % 8, random_key(length), length, 0);
    end
    drain();
  endtask

  // LATENCY
  int cycle = 0;
  int probe_tag = -1;
  int probe_request = 0;
  int probe_response = 0;

  always @(posedge clk) begin
    cycle++;
    if (req_valid && int'(req_tag) == probe_tag) begin
      probe_request = cycle;
    end
    if (rsp_valid && int'(rsp_tag) == probe_tag && rsp_kind == LOOKUP) begin
      probe_response = cycle;
    end
  end

  task automatic latency();
    send(FILL, 30, make_key(5, 77), 5, 3077);
    drain();
    probe_tag = next_tag % 64;
    send(LOOKUP, 30, make_key(5, 77), 5, 0);
    drain();
    $display("lookup hit: rsp_valid %0d cycles after req_valid", probe_response - probe_request);
    check(probe_response - probe_request == 5, "lookup latency is not 5 cycles");
    probe_tag = -1;
  endtask

  // SRAM ENABLE CHECK
  // The models judge accesses from the fifth reset edge on, and their
  // reports count as errors here. Only the first twenty are printed.
  int sram_reports = 0;

  function automatic void take_sram_reports();
    while (kve_sram_fault_pkg::reports.size() > 0) begin
      sram_reports++;
      errors++;
      if (sram_reports <= 20) begin
        $display("ERROR: SRAM enable rule: %s", kve_sram_fault_pkg::reports.pop_front());
      end else begin
        void'(kve_sram_fault_pkg::reports.pop_front());
      end
    end
  endfunction

  always @(negedge clk) begin
    take_sram_reports();
  end

  // SEQUENCE
  initial begin
    int expect_fail;
    if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
      expect_fail = 0;
    end
    reset_and_wait();
    if (expect_fail != 0) begin
      run_bist(5'(expect_fail));
    end else begin
      directed();
      forwarding_sweep();
      latency();
      random_traffic(3000);
      $display("beats checked so far: %0d", beats_seen);

      // BIST empties the cache
      send(FILL, 3, make_key(6, 5), 6, 303);
      drain();
      run_bist(5'd0);
      send(LOOKUP, 3, make_key(6, 5), 6, 0);
      send(SCAN, 3, make_key(1, 5), 1, 0);
      drain();

      // a second reset also empties it
      send(FILL, 4, make_key(6, 6), 6, 404);
      drain();
      reset_and_wait();
      response_credits_seen = 8;
      credits_owed = 0;
      send(LOOKUP, 4, make_key(6, 6), 6, 0);
      drain();
    end
    take_sram_reports();
    $display("SRAM accesses judged: %0d, enable rule broken %0d times", kve_sram_fault_pkg::judged, sram_reports);
    check(kve_sram_fault_pkg::judged > 0, "the SRAM enable check judged no access");
    $display("beats checked: %0d, errors: %0d", beats_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
