// Smoke test of the top: one of each command, malformed entries and a miss workload.
`timescale 1ns / 1ps
module boreray_kve_smoke_tb #(
  parameter int IN_FLIGHT = 32
);

  localparam int MAP_LATENCY = 96;
  localparam int WORKLOAD = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [127:0] cpl_data;
  logic         cpl_last;
  logic         map_req_valid;
  logic         map_req_ready = 1'b1;
  logic [191:0] map_req_data;
  logic         map_rsp_valid = 1'b0;
  logic         map_rsp_ready;
  logic [63:0]  map_rsp_data = '0;
  logic         ring_clk = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         tdo;
  logic [15:0]  scan_out;

  always #0.5555 clk = ~clk;
  always #2 ring_clk = ~ring_clk;

  boreray_kve #(
    .IN_FLIGHT (IN_FLIGHT)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .cpl_last       (cpl_last),
    .map_req_valid  (map_req_valid),
    .map_req_ready  (map_req_ready),
    .map_req_data   (map_req_data),
    .map_rsp_valid  (map_rsp_valid),
    .map_rsp_ready  (map_rsp_ready),
    .map_rsp_data   (map_rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CYCLE COUNT
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // MAPPING ENGINE MODEL
  // Answers in request order after MAP_LATENCY cycles. Two-byte keys whose first byte
  // is 8'hEE are not found, every other lookup is found at a location made
  // from the key, and stores succeed.
  typedef struct {
    longint due;
    logic [63:0] response;
  } map_entry_t;

  map_entry_t map_queue[$];
  int map_requests = 0;
  int map_stores = 0;
  bit random_latency = 1'b0;
  bit random_ready = 1'b0;
  logic [24:0] stored_location [logic [127:0]];

  always @(posedge clk) begin
    if (map_req_valid && map_req_ready) begin
      map_entry_t entry;
      logic [1:0] status;
      logic [24:0] location;
      map_requests++;
      if (map_req_data[143:142] == 2'd1) begin
        map_stores++;
        status = 2'd0;
        location = 25'h100000 | 25'(map_req_data[159:144]);
        stored_location[map_req_data[127:0]] = location;
      end else if (map_req_data[7:0] == 8'hEE && map_req_data[135:128] == 8'd2) begin
        status = 2'd1;
        location = 25'd0;
      end else if (stored_location.exists(map_req_data[127:0])) begin
        status = 2'd0;
        location = stored_location[map_req_data[127:0]];
      end else begin
        status = 2'd0;
        location = 25'(map_req_data[23:0]);
      end
      entry.due = cycle + (random_latency ? $urandom_range(MAP_LATENCY, 1) : MAP_LATENCY);
      entry.response = {31'd0, location, status, map_req_data[141:136]};
      map_queue.push_back(entry);
    end
    if (map_rsp_valid && map_rsp_ready) begin
      map_rsp_valid <= 1'b0;
    end
    if (!map_rsp_valid || map_rsp_ready) begin
      int pick;
      pick = -1;
      for (int i = 0; i < map_queue.size(); i++) begin
        if (pick < 0 && map_queue[i].due <= cycle && (!random_latency || $urandom_range(3, 0) != 0)) pick = i;
      end
      if (pick >= 0) begin
        map_rsp_valid <= 1'b1;
        map_rsp_data <= map_queue[pick].response;
        map_queue.delete(pick);
      end
    end
  end

  always @(negedge clk) begin
    if (random_ready) begin
      cpl_ready = ($urandom_range(9, 0) < 7);
      map_req_ready = ($urandom_range(9, 0) < 8);
    end else begin
      cpl_ready = 1'b1;
      map_req_ready = 1'b1;
    end
  end

  // INTAKE STALLS
  int refused = 0;
  int most_in_flight = 0;
  bit measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring && cmd_valid && !cmd_ready) refused++;
    if (measuring && dut.occupancy > most_in_flight) most_in_flight = dut.occupancy;
  end

  // HASH CHECK
  // Bitwise CRC-32C, as the interface note defines it, against the hasher
  function automatic logic [31:0] crc32c(input logic [7:0] bytes [], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  logic [31:0] expected_crc[$];
  int hash_checks = 0;
  int hash_errors = 0;

  always @(posedge clk) begin
    if (dut.entry_valid) begin
      logic [7:0] bytes [];
      bytes = new[17];
      bytes[0] = {3'd0, dut.entry_length};
      for (int i = 0; i < 16; i++) bytes[i + 1] = dut.entry_key[8*i +: 8];
      expected_crc.push_back(crc32c(bytes, 17));
    end
    if (dut.hash_valid) begin
      logic [31:0] expected;
      expected = expected_crc.pop_front();
      hash_checks++;
      if ({dut.hash_signature, dut.hash_set, dut.hash_slice} !== expected) begin
        hash_errors++;
        $error("hash %h, expected %h", {dut.hash_signature, dut.hash_set, dut.hash_slice}, expected);
      end
    end
  end

  // COMPLETION MONITOR
  int completions = 0;
  int records = 0;
  bit quiet = 1'b0;
  bit header_seen = 1'b0;
  longint last_beat3 = 0;
  longint hit_latency = 0;
  logic [7:0] status_of [int];
  int completion_order[$];
  int record_count [int];
  logic [24:0] location_of [int];
  logic [15:0] count_of [int];

  always @(posedge clk) begin
    if (cpl_valid && cpl_ready) begin
      if (header_seen) begin
        if (!quiet) $display("  %0d record key %h", cycle, cpl_data);
        header_seen = 1'b0;
      end else if (cpl_data[127:120] == 8'h01) begin
        records++;
        header_seen = 1'b1;
        record_count[int'(cpl_data[15:0])] = (record_count.exists(int'(cpl_data[15:0])) ? record_count[int'(cpl_data[15:0])] : 0) + 1;
        if (!quiet) $display("  %0d record cid %h location %h length %0d", cycle, cpl_data[15:0], cpl_data[56:32], cpl_data[103:96]);
        if (cpl_last) $error("record header with cpl_last");
      end else begin
        completions++;
        completion_order.push_back(int'(cpl_data[15:0]));
        status_of[int'(cpl_data[15:0])] = cpl_data[23:16];
        location_of[int'(cpl_data[15:0])] = cpl_data[56:32];
        count_of[int'(cpl_data[15:0])] = cpl_data[79:64];
        if (!quiet) $display("  %0d completion cid %h status %h opcode %h location %h count %0d",
                             cycle, cpl_data[15:0], cpl_data[23:16], cpl_data[31:24], cpl_data[56:32], cpl_data[79:64]);
        hit_latency = cycle - last_beat3;
      end
    end
  end

  // COMMAND DRIVER
  task automatic send_beats(input logic [3:0][127:0] beats, input int count, input int last_at, input bit hold = 1'b0);
    // Inputs change on the falling edge, where cmd_ready is stable until the transfer edge
    for (int b = 0; b < count; b++) begin
      bit taken;
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_data = beats[b % 4];
      cmd_last = (b == last_at);
      taken = cmd_ready;
      while (!taken) begin
        @(negedge clk);
        taken = cmd_ready;
      end
      @(posedge clk);
      if (b == last_at) last_beat3 = cycle;
    end
    if (!hold) begin
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_last = 1'b0;
    end
  endtask

  function automatic logic [3:0][127:0] entry(input logic [7:0] opcode, input logic [15:0] cid,
                                             input logic [7:0] length, input logic [127:0] key,
                                             input logic [15:0] max_count);
    logic [3:0][127:0] beats;
    beats = '0;
    beats[0] = {16'd0, max_count, 32'h0000_1000, 24'd0, length, cid, 8'h55, opcode};
    beats[1] = {4{32'hDEAD_BEEF}};
    beats[2] = key;
    beats[3] = {4{32'hFEED_F00D}};
    return beats;
  endfunction

  task automatic send(input logic [7:0] opcode, input logic [15:0] cid, input logic [7:0] length,
                      input logic [127:0] key, input logic [15:0] max_count = 16'd0, input bit hold = 1'b0);
    send_beats(entry(opcode, cid, length, key, max_count), 4, 3, hold);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic expect_completion(input int cid, input logic [7:0] status, input string what);
    if (!status_of.exists(cid)) begin
      $error("%s: no completion for cid %h", what, cid);
      failures++;
    end else if (status_of[cid] !== status) begin
      $error("%s: cid %h status %h, expected %h", what, cid, status_of[cid], status);
      failures++;
    end else begin
      passes++;
    end
  endtask

  int failures = 0;
  int passes = 0;

  initial begin
    longint first_accept;
    int requests_before;
    longint last_accept;
    logic [127:0] key_a;
    key_a = 128'h0000_0000_0000_0000_0000_0055_4433_2211;

    begin
      logic [7:0] check [];
      check = new[9];
      for (int i = 0; i < 9; i++) check[i] = 8'h31 + 8'(i);
      if (crc32c(check, 9) !== 32'hE306_9283) begin
        $error("reference CRC-32C of 123456789 is %h", crc32c(check, 9));
        failures++;
      end
    end
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    wait (cmd_ready === 1'b1);
    $display("%0d cmd_ready after reset", cycle);
    @(posedge clk);

    $display("store key A");
    send(8'h01, 16'h0001, 8'd5, key_a | 128'hFF00_0000_0000 );
    wait_cycles(150);
    expect_completion(16'h0001, 8'h00, "store");

    $display("retrieve key A, hit");
    send(8'h02, 16'h0002, 8'd5, key_a);
    wait_cycles(30);
    expect_completion(16'h0002, 8'h00, "retrieve hit");
    $display("  hit latency %0d cycles from beat 3 to completion", hit_latency);
    if (location_of[16'h0002] !== (25'h100000 | 25'h1)) begin
      $error("retrieve hit location %h", location_of[16'h0002]);
      failures++;
    end
    if (hit_latency > 16) begin
      $error("hit latency %0d", hit_latency);
      failures++;
    end

    $display("retrieve key B, miss then found");
    send(8'h02, 16'h0003, 8'd3, 128'h77_6655);
    wait_cycles(150);
    expect_completion(16'h0003, 8'h00, "retrieve miss");

    $display("retrieve key B again, now a hit");
    send(8'h02, 16'h0004, 8'd3, 128'h77_6655);
    wait_cycles(30);
    expect_completion(16'h0004, 8'h00, "retrieve refilled");
    if (location_of[16'h0004] !== 25'h776655) begin
      $error("refilled location %h", location_of[16'h0004]);
      failures++;
    end

    $display("exist key C, not found");
    send(8'h14, 16'h0005, 8'd2, 128'h12EE);
    wait_cycles(150);
    expect_completion(16'h0005, 8'h01, "exist not found");

    $display("list with prefix 11 22");
    send(8'h06, 16'h0006, 8'd2, 128'h2211, 16'd10);
    wait (status_of.exists(16'h0006));
    expect_completion(16'h0006, 8'h00, "list");
    if (count_of[16'h0006] !== 16'd1) begin
      $error("list count %0d", count_of[16'h0006]);
      failures++;
    end

    $display("malformed entries");
    send(8'h09, 16'h0007, 8'd4, 128'h1);
    send(8'h02, 16'h0008, 8'd0, 128'h1);
    send(8'h02, 16'h0009, 8'd17, 128'h1);
    send_beats(entry(8'h02, 16'h000A, 8'd4, 128'h1, 16'd0), 2, 1);
    send_beats(entry(8'h02, 16'h000B, 8'd4, 128'h1, 16'd0), 6, 5);
    send(8'h02, 16'h000C, 8'd5, key_a);
    wait_cycles(40);
    expect_completion(16'h0007, 8'h02, "unknown opcode");
    expect_completion(16'h0008, 8'h03, "length 0");
    expect_completion(16'h0009, 8'h03, "length 17");
    expect_completion(16'h000A, 8'h04, "short entry");
    expect_completion(16'h000B, 8'h04, "long entry");
    expect_completion(16'h000C, 8'h00, "retrieve after errors");

    $display("same key: store then retrieve back to back");
    send(8'h01, 16'h000D, 8'd4, 128'hABCD_0102);
    send(8'h02, 16'h000E, 8'd4, 128'hABCD_0102);
    wait_cycles(300);
    expect_completion(16'h000D, 8'h00, "store before retrieve");
    expect_completion(16'h000E, 8'h00, "retrieve after store");
    if (location_of[16'h000E] !== (25'h100000 | 25'h000D)) begin
      $error("retrieve after store location %h", location_of[16'h000E]);
      failures++;
    end

    $display("workload: %0d retrieve misses with distinct keys, latency %0d", WORKLOAD, MAP_LATENCY);
    quiet = 1'b1;
    measuring = 1'b1;
    first_accept = 0;
    last_accept = 0;
    for (int n = 0; n < WORKLOAD; n++) begin
      send(8'h02, 16'(16'h1000 + n), 8'd8, {64'd0, 32'hC0DE_0000 + 32'(n), 32'h5A5A_0000 + 32'(n)}, 16'd0, n != WORKLOAD - 1);
      if (n == 0) first_accept = cycle;
      last_accept = cycle;
    end
    measuring = 1'b0;
    wait_cycles(400);
    $display("  %0d cycles refused, at most %0d tracker entries in use", refused, most_in_flight);
    for (int n = 0; n < WORKLOAD; n++) begin
      if (!status_of.exists(16'h1000 + n) || status_of[16'h1000 + n] !== 8'h00) begin
        $error("workload cid %h missing or failed", 16'h1000 + n);
        failures++;
      end
    end
    $display("FIGURE cycles_per_command %0.3f", real'(last_accept - first_accept) / real'(WORKLOAD - 1));

    quiet = 1'b0;
    $display("BIST request just after the last beat of a retrieve");
    send(8'h02, 16'h0F01, 8'd5, key_a);
    force dut.bist_request = 1'b1;
    wait (dut.bist_acknowledge === 1'b1);
    force dut.bist_request = 1'b0;
    wait (dut.bist_running === 1'b1);
    $display("  %0d BIST run starts", cycle);
    expect_completion(16'h0F01, 8'h00, "retrieve before BIST");
    if (cmd_ready !== 1'b0 || map_rsp_ready !== 1'b0) begin
      $error("intake or mapping responses open during the run");
      failures++;
    end
    wait (cmd_ready === 1'b1);
    $display("  %0d cmd_ready again, MBIST status %h", cycle, dut.u_test_ctrl.status_value);
    if (dut.u_test_ctrl.status_value[3:2] !== 2'b11) begin
      $error("MBIST not done and passed");
      failures++;
    end
    release dut.bist_request;
    requests_before = map_requests;
    send(8'h02, 16'h0F02, 8'd5, key_a);
    wait_cycles(150);
    expect_completion(16'h0F02, 8'h00, "retrieve after BIST");
    if (map_requests != requests_before + 1) begin
      $error("cache not emptied by BIST, the retrieve did not miss");
      failures++;
    end

    $display("stress: shared keys, lists, random latency, order and backpressure");
    begin
      logic [127:0] keys [8];
      logic [24:0] current [8];
      logic [24:0] expected [int];
      int key_of [int];
      int last_of_key [8];
      int list_max [int];
      int checked;
      for (int k = 0; k < 8; k++) begin
        keys[k] = {96'd0, 8'h40 + 8'(k), 16'hA0B0, 8'hC0 + 8'(k / 4)};
        current[k] = stored_location.exists(keys[k]) ? stored_location[keys[k]] : 25'(keys[k][23:0]);
        last_of_key[k] = -1;
      end
      quiet = 1'b1;
      random_latency = 1'b1;
      random_ready = 1'b1;
      completion_order.delete();
      for (int n = 0; n < 600; n++) begin
        int k;
        int choice;
        int cid;
        k = $urandom_range(7, 0);
        choice = $urandom_range(9, 0);
        cid = 16'h2000 + n;
        key_of[cid] = k;
        if (choice < 3) begin
          send(8'h01, 16'(cid), 8'd4, keys[k], 16'd0, 1'b1);
          current[k] = 25'h100000 | 25'(cid);
          expected[cid] = current[k];
        end else if (choice < 9) begin
          send(choice[0] ? 8'h02 : 8'h14, 16'(cid), 8'd4, keys[k], 16'd0, 1'b1);
          expected[cid] = current[k];
        end else begin
          send(8'h06, 16'(cid), 8'd1, 128'hC0 + 128'(k % 2), 16'(k), 1'b1);
          list_max[cid] = k;
        end
      end
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_last = 1'b0;
      for (int t = 0; t < 400; t++) begin
        bit all_done;
        all_done = 1'b1;
        foreach (key_of[cid]) if (!status_of.exists(cid)) all_done = 1'b0;
        if (all_done) break;
        wait_cycles(1000);
      end
      $display("  %0d stress cycles", cycle - last_beat3);
      checked = 0;
      foreach (key_of[cid]) begin
        if (!status_of.exists(cid)) begin
          $error("stress cid %h (key %0d%s) never completed", cid, key_of[cid], expected.exists(cid) ? "" : ", list");
          failures++;
        end else if (expected.exists(cid)) begin
          checked++;
          if (status_of[cid] !== 8'h00 || location_of[cid] !== expected[cid]) begin
            $error("stress cid %h status %h location %h, expected %h", cid, status_of[cid], location_of[cid], expected[cid]);
            failures++;
          end
        end
      end
      foreach (list_max[cid]) begin
        int got;
        got = record_count.exists(cid) ? record_count[cid] : 0;
        if (status_of.exists(cid) && (count_of[cid] != 16'(got) || got > list_max[cid])) begin
          $error("stress list %h: %0d records, count %0d, maximum %0d", cid, got, count_of[cid], list_max[cid]);
          failures++;
        end
      end
      foreach (completion_order[i]) begin
        int cid;
        cid = completion_order[i];
        if (expected.exists(cid)) begin
          if (last_of_key[key_of[cid]] > cid) begin
            $error("stress cid %h completed after a younger command on its key", cid);
            failures++;
          end
          last_of_key[key_of[cid]] = cid;
        end
      end
      $display("  %0d commands checked for location and order", checked);
      random_ready = 1'b0;
    end

    $display("%0d hashes checked, %0d wrong", hash_checks, hash_errors);
    if (hash_errors != 0) failures++;
    $display("%0d completions, %0d records, %0d mapping requests", completions, records, map_requests);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

  initial begin
    #5000000;
    $error("timeout");
    $finish;
  end

endmodule
