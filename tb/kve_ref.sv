`timescale 1ns/1ps

package kve_ref_pkg;

  // OPCODES AND STATUS
  localparam bit [7:0] OP_STORE = 8'h01;
  localparam bit [7:0] OP_RETRIEVE = 8'h02;
  localparam bit [7:0] OP_LIST = 8'h06;
  localparam bit [7:0] OP_EXIST = 8'h14;

  localparam bit [7:0] ST_OK = 8'h00;
  localparam bit [7:0] ST_NOT_FOUND = 8'h01;
  localparam bit [7:0] ST_BAD_OPCODE = 8'h02;
  localparam bit [7:0] ST_BAD_LENGTH = 8'h03;
  localparam bit [7:0] ST_FRAMING = 8'h04;
  localparam bit [7:0] ST_MAP_ERROR = 8'h05;

  localparam int IN_FLIGHT = 34;
  localparam int LIST_CONTEXTS = 32;
  localparam int SETS = 1024;
  localparam int WAYS = 4;

  typedef bit [127:0] key_t;

  // REPORTING
  class kve_log;
    static int errors = 0;
    static int max_errors = 40;
    static int abort_errors = 400;
    static longint cycle = 0;
    static string phase = "start";
    static bit trace = 0;

    static function void error(string msg);
      errors++;
      if (errors <= max_errors) begin
        $display("BENCH ERROR [%s] cycle %0d t=%0t: %s", phase, cycle, $time, msg);
      end
    endfunction

    static function void note(string msg);
      $display("NOTE [%s] cycle %0d: %s", phase, cycle, msg);
    endfunction
  endclass

  // KEYS
  function automatic key_t mask_key(key_t key, int length);
    key_t result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < length) begin
        result[8*i +: 8] = key[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic string key_name(int length, key_t key);
    return $sformatf("%0d:%032h", length, mask_key(key, length));
  endfunction

  function automatic key_t random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // CRC-32C over the length byte and sixteen zero-padded key bytes
  function automatic bit [31:0] crc32c_update(bit [31:0] crc, bit [7:0] data);
    bit [31:0] c;
    c = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++) begin
      c = c[0] ? ((c >> 1) ^ 32'h82F6_3B78) : (c >> 1);
    end
    return c;
  endfunction

  function automatic bit [31:0] key_crc(int length, key_t key);
    bit [31:0] c;
    key_t masked;
    masked = mask_key(key, length);
    c = 32'hFFFF_FFFF;
    c = crc32c_update(c, length[7:0]);
    for (int i = 0; i < 16; i++) begin
      c = crc32c_update(c, masked[8*i +: 8]);
    end
    return ~c;
  endfunction

  function automatic int key_index(int length, key_t key);
    bit [31:0] c;
    c = key_crc(length, key);
    return int'(c[9:0]);
  endfunction

  function automatic bit [21:0] key_signature(int length, key_t key);
    bit [31:0] c;
    c = key_crc(length, key);
    return c[31:10];
  endfunction

  function automatic bit crc_self_test();
    bit [31:0] c;
    string text;
    text = "123456789";
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) begin
      c = crc32c_update(c, text[i]);
    end
    return (~c) == 32'hE306_9283;
  endfunction

  // Prefix match of a cached key. A key shorter than the prefix matches only
  // through its zero padding, which the interface leaves open, so that case
  // is returned as 2 (either outcome accepted).
  function automatic int prefix_match(int key_length, key_t key, int prefix_length, key_t prefix);
    key_t k;
    key_t p;
    k = mask_key(key, key_length);
    p = mask_key(prefix, prefix_length);
    for (int i = 0; i < prefix_length; i++) begin
      if (k[8*i +: 8] != p[8*i +: 8]) begin
        return 0;
      end
    end
    if (key_length < prefix_length) begin
      return 2;
    end
    return 1;
  endfunction

  // ENTRY
  class kv_entry;
    // as sent
    bit [7:0] opcode;
    bit [15:0] cid;
    int length;
    key_t key;
    key_t raw_key;
    bit [31:0] value_size;
    bit [15:0] max_count;
    bit [127:0] beats[$];
    bit [7:0] expect_error;
    bit [21:0] signature;
    int index;
    string name;
    longint start_cycle;

    // directed behaviour of the mapping model
    int force_status;
    int force_latency;
    bit hold_response;

    // checking mode
    int predict;
    bit exact_list;
    string list_required[string];
    string list_optional[string];

    // progress
    int serial;
    bit accepted;
    bit completed;
    bit dropped;
    longint first_cycle;
    longint accept_cycle;
    longint complete_cycle;
    bit request_seen;
    int tag;
    longint request_cycle;
    bit response_seen;
    longint response_cycle;
    bit [1:0] response_status;
    bit [24:0] response_location;
    int records;
    bit reported[string];
    bit [7:0] seen_status;
    bit [24:0] seen_location;
    bit seen_hit;

    function new();
      beats = {};
      force_status = -1;
      force_latency = -1;
      hold_response = 0;
      predict = -1;
      exact_list = 0;
      serial = -1;
      accepted = 0;
      completed = 0;
      dropped = 0;
      request_seen = 0;
      response_seen = 0;
      records = 0;
      start_cycle = 0;
      expect_error = 0;
      tag = -1;
    endfunction

    function bit is_tracked();
      return expect_error == 0 && (opcode == OP_STORE || opcode == OP_RETRIEVE || opcode == OP_EXIST);
    endfunction

    function bit is_list();
      return expect_error == 0 && opcode == OP_LIST;
    endfunction

    function bit is_lookup();
      return expect_error == 0 && (opcode == OP_RETRIEVE || opcode == OP_EXIST);
    endfunction

    function string describe();
      return $sformatf("cid %04h op %02h len %0d key %032h", cid, opcode, length, key);
    endfunction
  endclass

  // Builds the four beats of a well-formed entry. Reserved fields, unused
  // fields and key bytes beyond the length carry noise when noisy is set.
  function automatic kv_entry make_entry(bit [7:0] opcode, bit [15:0] cid, int length, key_t key,
                                         bit [31:0] value_size, bit [15:0] max_count, bit noisy);
    kv_entry e;
    bit [127:0] b0;
    bit [127:0] b2;
    e = new();
    e.opcode = opcode;
    e.cid = cid;
    e.length = length;
    e.raw_key = key;
    e.key = mask_key(key, length);
    e.value_size = value_size;
    e.max_count = max_count;
    b0 = noisy ? {$urandom, $urandom, $urandom, $urandom} : '0;
    b0[7:0] = opcode;
    b0[31:16] = cid;
    b0[39:32] = length[7:0];
    if (opcode == OP_STORE || !noisy) begin
      b0[95:64] = (opcode == OP_STORE) ? value_size : 32'h0;
    end
    if (opcode == OP_LIST || !noisy) begin
      b0[111:96] = (opcode == OP_LIST) ? max_count : 16'h0;
    end
    b2 = noisy ? key : e.key;
    e.beats.push_back(b0);
    e.beats.push_back(noisy ? {$urandom, $urandom, $urandom, $urandom} : 128'h0);
    e.beats.push_back(b2);
    e.beats.push_back(noisy ? {$urandom, $urandom, $urandom, $urandom} : 128'h0);
    if (opcode != OP_STORE && opcode != OP_RETRIEVE && opcode != OP_EXIST && opcode != OP_LIST) begin
      e.expect_error = ST_BAD_OPCODE;
    end else if (length < 1 || length > 16) begin
      e.expect_error = ST_BAD_LENGTH;
    end else begin
      e.signature = key_signature(length, key);
      e.index = key_index(length, key);
      e.name = key_name(length, key);
    end
    return e;
  endfunction

  // Framing error: beat count other than four, cmd_last on the final beat only
  function automatic kv_entry make_framing_error(bit [15:0] cid, int beat_count);
    kv_entry e;
    bit [127:0] b;
    e = new();
    e.cid = cid;
    e.opcode = 8'h00;
    e.expect_error = ST_FRAMING;
    for (int i = 0; i < beat_count; i++) begin
      b = {$urandom, $urandom, $urandom, $urandom};
      if (i == 0) begin
        b[7:0] = OP_RETRIEVE;
        b[31:16] = cid;
        b[39:32] = 8'd4;
      end
      e.beats.push_back(b);
    end
    return e;
  endfunction

  // INDEX CACHE
  class cache_model;
    bit valid[SETS][WAYS];
    key_t key[SETS][WAYS];
    int length[SETS][WAYS];
    bit [24:0] location[SETS][WAYS];
    int age[SETS][WAYS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          key[s][w] = '0;
          length[s][w] = 0;
          location[s][w] = '0;
          age[s][w] = 0;
        end
      end
    endfunction

    function int find(int len, key_t k);
      int s;
      key_t m;
      s = key_index(len, k);
      m = mask_key(k, len);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[s][w] && length[s][w] == len && key[s][w] == m) begin
          return w;
        end
      end
      return -1;
    endfunction

    function void touch(int s, int w);
      int a;
      a = age[s][w];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && valid[s][v] && age[s][v] < a) begin
          age[s][v]++;
        end
      end
      age[s][w] = 0;
    endfunction

    function bit lookup(int len, key_t k, output bit [24:0] loc, input bit use_it);
      int s;
      int w;
      s = key_index(len, k);
      w = find(len, k);
      loc = '0;
      if (w < 0) begin
        return 0;
      end
      loc = location[s][w];
      if (use_it) begin
        touch(s, w);
      end
      return 1;
    endfunction

    // returns the evicted key name, or "" when nothing was evicted
    function string fill(int len, key_t k, bit [24:0] loc);
      int s;
      int w;
      string evicted;
      s = key_index(len, k);
      w = find(len, k);
      evicted = "";
      if (w >= 0) begin
        location[s][w] = loc;
        touch(s, w);
        return evicted;
      end
      for (int v = 0; v < WAYS; v++) begin
        if (!valid[s][v]) begin
          for (int u = 0; u < WAYS; u++) begin
            if (valid[s][u]) begin
              age[s][u]++;
            end
          end
          valid[s][v] = 1;
          key[s][v] = mask_key(k, len);
          length[s][v] = len;
          location[s][v] = loc;
          age[s][v] = 0;
          return evicted;
        end
      end
      w = 0;
      for (int v = 1; v < WAYS; v++) begin
        if (age[s][v] > age[s][w]) begin
          w = v;
        end
      end
      evicted = key_name(length[s][w], key[s][w]);
      key[s][w] = mask_key(k, len);
      length[s][w] = len;
      location[s][w] = loc;
      touch(s, w);
      return evicted;
    endfunction

    function int occupancy(int s);
      int n;
      n = 0;
      for (int w = 0; w < WAYS; w++) begin
        if (valid[s][w]) begin
          n++;
        end
      end
      return n;
    endfunction

    // Every cached key that matches the prefix, split into required and
    // optional (short keys that match only through padding).
    function void matching(int prefix_length, key_t prefix, ref string required[string], ref string optional[string]);
      int m;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (valid[s][w]) begin
            m = prefix_match(length[s][w], key[s][w], prefix_length, prefix);
            if (m == 1) begin
              required[key_name(length[s][w], key[s][w])] = $sformatf("%07h", location[s][w]);
            end else if (m == 2) begin
              optional[key_name(length[s][w], key[s][w])] = $sformatf("%07h", location[s][w]);
            end
          end
        end
      end
    endfunction
  endclass

  // FIELD ACCESS
  function automatic bit [127:0] completion_word(bit [15:0] cid, bit [7:0] status, bit [7:0] opcode,
                                                  bit [24:0] location, bit [15:0] count);
    bit [127:0] w;
    w = '0;
    w[15:0] = cid;
    w[23:16] = status;
    w[31:24] = opcode;
    w[56:32] = location;
    w[79:64] = count;
    return w;
  endfunction

endpackage
